// ============================================================================
// dir_update.sv
// Next directory or RLC entry and mask merge
// ============================================================================
module dir_update
  import archerfish_pkg::*;
  import action_pkg::*;
(
  input  dir_entry_t  entry,
  input  update_t     update,
  input  logic        lock,
  input  logic        requester_link,
  input  logic [3:0]  req_cluster,
  input  logic [2:0]  req_socket,
  input  logic        start_global,
  input  logic        requester_shared,
  input  logic        start_inexact,
  output dir_entry_t  next
);

  // Requester as mask bits
  logic [CLUSTERS-1:0] cluster_bit;
  logic [SOCKETS-1:0]  socket_bit;
  logic [SOCKETS-1:0]  sockets_with_requester;

  assign cluster_bit            = requester_link ? '0 : (CLUSTERS'(1) << req_cluster);
  assign socket_bit             = requester_link ? (SOCKETS'(1) << req_socket) : '0;
  assign sockets_with_requester = entry.socket_mask | socket_bit;

  always_comb begin
    next = entry;
    case (update)
      UPDATE_READ: begin
        next.cluster_mask = entry.cluster_mask | cluster_bit;
        next.socket_mask  = sockets_with_requester;
        next.valid        = 1'b1;
        next.is_global       = |sockets_with_requester;
      end
      UPDATE_ADD_CLUSTER: begin
        next.cluster_mask = entry.cluster_mask | cluster_bit;
      end
      UPDATE_SHARED_LOCAL: begin
        next.cluster_mask = entry.cluster_mask | cluster_bit;
        next.valid        = 1'b1;
        next.is_global       = 1'b0;
      end
      UPDATE_SHARED_GLOBAL: begin
        next.cluster_mask = entry.inexact ? (entry.cluster_mask | cluster_bit) : cluster_bit;
        next.valid        = 1'b1;
        next.is_global       = 1'b1;
      end
      UPDATE_EXCLUSIVE: begin
        next.cluster_mask = cluster_bit;
        next.socket_mask  = socket_bit;
        next.valid        = 1'b0;
        next.is_global       = requester_link;
        next.inexact      = 1'b0;
      end
      UPDATE_INVALID: begin
        next.cluster_mask = '0;
        next.socket_mask  = '0;
        next.valid        = 1'b0;
        next.is_global       = 1'b0;
        next.inexact      = 1'b0;
      end
      UPDATE_WRITEBACK: begin
        next.cluster_mask = '0;
        next.valid        = 1'b1;
        next.is_global       = 1'b0;
      end
      UPDATE_PROBE_SHARED: begin
        next.valid  = 1'b1;
        next.is_global = 1'b1;
      end
      UPDATE_PROBE_INVALID: begin
        next.cluster_mask = '0;
        next.valid        = 1'b0;
        next.is_global       = 1'b1;
        next.inexact      = 1'b0;
      end
      UPDATE_RECALL: begin
        next.valid  = 1'b1;
        next.is_global = 1'b0;
      end
      UPDATE_NACK_READ: begin
        next.cluster_mask = requester_shared ? entry.cluster_mask : (entry.cluster_mask & ~cluster_bit);
        next.valid        = 1'b0;
        next.is_global       = 1'b1;
      end
      // A refused RDX leaves an inexact GI line as it was: every cluster
      UPDATE_NACK_EXCLUSIVE: begin
        next.cluster_mask = start_inexact ? '1 : (requester_shared ? cluster_bit : '0);
        next.valid        = start_global;
        next.is_global       = 1'b1;
        next.inexact      = start_inexact;
      end
      default: begin
        next = entry;
      end
    endcase
    next.lock = lock;
  end

endmodule
