// ============================================================================
// mobara_chip_assertions.sv : design assertions bound in from the bench
// ============================================================================
`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Cluster table
// ----------------------------------------------------------------------------

module mobara_cluster_table_assertions #(
  parameter int CLUSTER_SLOTS = mobara_pkg::CLUSTER_SLOTS
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic                     read_for_write,
  input logic                     read_merge_first,
  input logic                     read_close,
  input logic [4:0]               read_slot,
  input logic [CLUSTER_SLOTS-1:0] is_free
);

  // Sums read for an update, a merge or a record
  logic read_used;

  assign read_used = read_for_write || read_merge_first || read_close;

  // A free slot keeps the sums of its last cluster. No output shows a read
  // of them while the table reads no free slot, so the rule is held here.
  always_ff @(posedge clk) begin
    if (rst_n && read_used) begin
      free_slot_read : assert (read_slot < 5'(CLUSTER_SLOTS) && !is_free[read_slot])
        else $error("cluster table: free slot %0d read", read_slot);
    end
  end

endmodule

bind mobara_cluster_table mobara_cluster_table_assertions u_assertions (
  .clk              (clk),
  .rst_n            (rst_n),
  .read_for_write   (read_for_write),
  .read_merge_first (read_merge_first),
  .read_close       (read_close),
  .read_slot        (read_slot),
  .is_free          (is_free)
);
