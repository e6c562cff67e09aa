=========================================
Cell counts and the transient table size
=========================================

The requirements plan about 50,000 placed cells and ask for 16 to 48
transient entries, chosen after trial synthesis. Synthesis of the same
RTL (commit b5d81b1) with the two sizes, by the flow's synthesis step at
the slow corner:

==================== ============ ========== =============== ==============
TRANSIENT_ENTRIES    Cells        Registers  Area (um2)      Placed cells
==================== ============ ========== =============== ==============
32                   100,902      29,290     24,990          not placed
16                   92,474       27,705     23,836          110,850 (P4)
==================== ============ ========== =============== ==============

Sixteen entries come nearest the planned count, so the design uses 16.
Even so the slice is about twice the plan's size. The plan's estimate left
out the selects of the line buffers and egress queues, which after clock
gating still take about 12,000 cells an input port and 10,000 an output
port, and the pipeline came to about 24,000 cells against 13,000. The
sign-off ceiling (1.5 times 100,000 synthesized cells) is met. The 32-entry
figure comes from a copy of that commit with only the size changed, built
in a scratch folder.

Sixteen entries bound the open transactions to 14 for requests, since two
are kept for interventions, which limits sustained memory reads to about
one every two cycles at a 25-cycle round trip. The workload's request rate
does not depend on it, since its requests take no entry.
