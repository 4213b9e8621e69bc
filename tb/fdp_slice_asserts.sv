`timescale 1ns/1ps

module fdp_slice_asserts (
  input logic       clk,
  input logic       rst,
  input logic [3:0] frame_hot,
  input logic       frame_odd,
  input logic       run_direction,

  // token[1], whose value enters the stencil window
  input logic       window_valid,
  input logic       window_slot,
  input logic       window_half,
  input logic       window_pair,
  input logic [7:0] window_addr,

  // token[2], taken into the stencil stage
  input logic       stencil_valid,
  input logic       stencil_slot,
  input logic       stencil_half,
  input logic       stencil_pair,
  input logic [7:0] stencil_addr,

  // boundary selects of the two neighbour products
  input logic       lower_masked,   // stencil.boundary
  input logic       upper_masked    // stencil_late.boundary
);

  typedef struct packed {
    logic       valid;
    logic       slot;
    logic       half;
    logic       pair;
    logic       direction;
    logic [7:0] addr;
  } node_t;

  function automatic logic [9:0] step(node_t centre, logic toward_higher_sweep);
    logic up;
    up = toward_higher_sweep ^ centre.direction;
    return {2'b00, centre.addr} + (up ? 10'd1 : 10'h3FF);
  endfunction

  function automatic logic same_sweep(node_t neighbour, node_t centre, logic [9:0] node);
    return neighbour.valid && neighbour.slot == centre.slot && neighbour.half == centre.half
        && neighbour.pair == centre.pair && {2'b00, neighbour.addr} == node;
  endfunction

  // SHADOW OF THE TOKEN PIPELINE
  // The engine keeps the direction in run_direction only, so it is carried here beside the
  // tokens, from their issue to the stencil stage.
  logic [2:0] direction_pipe;

  always_ff @(posedge clk)
    if (!rst && frame_hot[3])
      direction_pipe <= {direction_pipe[1:0], run_direction};

  // SHADOW OF THE STENCIL WINDOW
  node_t lower;
  node_t centre;
  node_t upper;
  node_t stencil;
  node_t stencil_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      lower.valid <= 1'b0;
      centre.valid <= 1'b0;
      upper.valid <= 1'b0;
      stencil.valid <= 1'b0;
      stencil_late.valid <= 1'b0;
    end
    else begin
      if (frame_hot[1]) begin
        lower <= centre;
        centre <= upper;
        upper <= {window_valid, window_slot, window_half, window_pair, direction_pipe[1], window_addr};
      end
      if (frame_hot[2]) begin
        stencil <= {stencil_valid, stencil_slot, stencil_half, stencil_pair, direction_pipe[2], stencil_addr};
        stencil_late <= stencil;
      end
    end
  end

  // NEIGHBOUR READS
  // M1 takes the lower neighbour and M2 the upper one in frames 3 and 1. A node whose product
  // is not replaced by the boundary select reads its neighbour, which must be the node one
  // step away in sweep order, from the same sweep, and inside the grid. The node numbers are
  // formed with two more bits, so a wrap of the 8-bit address shows as -1 or 256.
  logic       lower_read;
  logic       upper_read;
  logic [9:0] lower_node;
  logic [9:0] upper_node;

  assign lower_read = frame_odd && stencil.valid && !lower_masked;
  assign upper_read = frame_odd && stencil_late.valid && !upper_masked;
  assign lower_node = step(stencil, 1'b0);
  assign upper_node = step(stencil_late, 1'b1);

  lower_in_grid: assert property (@(posedge clk) disable iff (rst) lower_read |-> lower_node[9:8] == 2'b00)
    else $error("stencil of node %0d reads node %0d, outside the grid", stencil.addr, $signed(lower_node));

  upper_in_grid: assert property (@(posedge clk) disable iff (rst) upper_read |-> upper_node[9:8] == 2'b00)
    else $error("stencil of node %0d reads node %0d, outside the grid", stencil_late.addr, $signed(upper_node));

  lower_from_sweep: assert property (@(posedge clk) disable iff (rst) lower_read |-> same_sweep(lower, stencil, lower_node))
    else $error("stencil of node %0d reads the window's node %0d (valid %b, slot %b, pair %b), not node %0d of its sweep",
                stencil.addr, lower.addr, lower.valid, lower.slot, lower.pair, $signed(lower_node));

  upper_from_sweep: assert property (@(posedge clk) disable iff (rst) upper_read |-> same_sweep(centre, stencil_late, upper_node))
    else $error("stencil of node %0d reads the window's node %0d (valid %b, slot %b, pair %b), not node %0d of its sweep",
                stencil_late.addr, centre.addr, centre.valid, centre.slot, centre.pair, $signed(upper_node));

  // READ COUNT
  // Printed at the end of a run, so that a run in which no read was checked can be seen.
  int reads = 0;
  int masked = 0;

  always @(posedge clk) begin
    if (!rst) begin
      reads <= reads + int'(lower_read) + int'(upper_read);
      masked <= masked + int'(frame_odd && stencil.valid && lower_masked) + int'(frame_odd && stencil_late.valid && upper_masked);
    end
  end

  final
    $display("%m: %0d stencil neighbour reads checked, %0d boundary products without a read", reads, masked);

endmodule

// Bound here so that the frozen RTL keeps its text. Every forward engine of the bench gets one.
bind fdp_forward_engine fdp_slice_asserts u_stencil_asserts (
  .clk           (clk),
  .rst           (rst),
  .frame_hot     (frame_hot),
  .frame_odd     (frame_odd),
  .run_direction (run_direction),
  .window_valid  (token[1].valid),
  .window_slot   (token[1].slot),
  .window_half   (token[1].half),
  .window_pair   (token[1].pair),
  .window_addr   (token[1].addr),
  .stencil_valid (token[2].valid),
  .stencil_slot  (token[2].slot),
  .stencil_half  (token[2].half),
  .stencil_pair  (token[2].pair),
  .stencil_addr  (token[2].addr),
  .lower_masked  (stencil.boundary),
  .upper_masked  (stencil_late.boundary)
);
