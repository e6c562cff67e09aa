// ============================================================================
// archerfish_tb_pkg.sv
// Testbench classes: reference model, scoreboard and agents
// ============================================================================
package archerfish_tb_pkg;

  `include "tb_types.svh"
  `include "line_history.svh"
  `include "txn.svh"
  `include "archerfish_ref.svh"
  `include "sb_hypothesis.svh"
  `include "archerfish_scoreboard.svh"
  `include "in_driver.svh"
  `include "out_monitor.svh"
  `include "caching_agent.svh"
  `include "remote_home.svh"
  `include "memory_agent.svh"
  `include "axi_master.svh"
  `include "tb_env.svh"
  `include "archerfish_tests.svh"

endpackage
