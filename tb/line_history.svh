// ============================================================================
// line_history.svh
// Latest written version of every line
// ============================================================================
class line_history;

  int unsigned latest[bit [39:0]];
  int unsigned issued[bit [39:0]];

  function int unsigned current(bit [39:0] addr);
    if (!latest.exists(addr))
      return 0;
    return latest[addr];
  endfunction

  // A new version for a write by the one agent that holds the line exclusive
  function int unsigned write(bit [39:0] addr);
    int unsigned next;
    if (issued.exists(addr))
      next = issued[addr] + 1;
    else
      next = current(addr) + 1;
    issued[addr] = next;
    latest[addr] = next;
    return next;
  endfunction

  // After a core reset the flushed agents' data is gone and memory holds the line
  function void restore(bit [39:0] addr, int unsigned version);
    if (!issued.exists(addr))
      issued[addr] = current(addr);
    latest[addr] = version;
  endfunction

endclass
