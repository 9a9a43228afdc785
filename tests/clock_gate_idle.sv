// Rising edges of every clock-gate output and SRAM clock pin while the plan has the root gates closed.
`timescale 1ns / 1ps

package clock_gate_watch;

  localparam int GROUPS = 16;

  bit     closed = 0;       // every root gate due closed
  bit     idle = 0;         // the workload's idle window

  int     groups = 0;
  string  group_name [GROUPS];
  int     group_cells [GROUPS];
  longint group_edges [GROUPS];
  longint group_closed_edges [GROUPS];
  longint group_closed_inputs [GROUPS];  // gate clock inputs that rose while closed
  longint group_idle_edges [GROUPS];
  int     gate_cells = 0;
  int     sram_cells = 0;
  int     awake_cells = 0;  // gate cells whose clock input rose while closed
  string  first_open = "";
  real    first_open_ns = -1.0;

  function automatic int find(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return start;
    return -1;
  endfunction

  // Root gates keep their instance names (u_gate_*) in both netlists, and an
  // SRAM is named after the root gate of its line buffer. Gates that Yosys
  // adds below the root gates are grouped as leaf.
  function automatic string group_of(input string path, input bit sram);
    int start;
    int stop;
    if (sram) begin
      if (find(path, "linebuf0") >= 0)
        return "sram_front_mem";
      if (find(path, "linebuf1") >= 0 || find(path, "linebuf2") >= 0)
        return "sram_coarse_mem";
      if (find(path, "align") >= 0)
        return "sram_out_mem";
      return "sram_unknown";
    end
    start = find(path, "u_gate_");
    if (start < 0)
      return "leaf";
    stop = start;
    while (stop < path.len() && path[stop] != "." && path[stop] != " ")
      stop++;
    return path.substr(start, stop - 1);
  endfunction

  function automatic int add_cell(input string path, input bit sram);
    string name = group_of(path, sram);
    int    index = 0;
    while (index < groups && group_name[index] != name)
      index++;
    if (index == GROUPS)
      return GROUPS - 1;
    if (index == groups) begin
      group_name[index] = name;
      group_cells[index] = 0;
      group_edges[index] = 0;
      group_closed_edges[index] = 0;
      group_closed_inputs[index] = 0;
      group_idle_edges[index] = 0;
      groups++;
    end
    group_cells[index]++;
    if (sram)
      sram_cells++;
    else
      gate_cells++;
    return index;
  endfunction

endpackage

module clock_gate_probe #(parameter bit SRAM = 0) (
  input wire clock_in,
  input wire clock_out
);

  int group;
  bit awake = 0;

  initial group = clock_gate_watch::add_cell($sformatf("%m"), SRAM);

  always @(posedge clock_out) begin
    clock_gate_watch::group_edges[group]++;
    if (clock_gate_watch::idle)
      clock_gate_watch::group_idle_edges[group]++;
    if (clock_gate_watch::closed) begin
      clock_gate_watch::group_closed_edges[group]++;
      if (clock_gate_watch::first_open == "" && clock_gate_watch::group_name[group] != "leaf") begin
        clock_gate_watch::first_open = $sformatf("%m");
        clock_gate_watch::first_open_ns = $realtime;
      end
    end
  end

  always @(posedge clock_in)
    if (clock_gate_watch::closed) begin
      clock_gate_watch::group_closed_inputs[group]++;
      if (!SRAM && !awake) begin
        awake = 1;
        clock_gate_watch::awake_cells++;
      end
    end

endmodule

// QUIET TRACKING
// A quiet edge has both resets long released, no beat offered, s_axis_tready
// high (no flush due or running), the output FIFO empty and no register write
// under way. From the sixth edge of a quiet run on, the plan has every root
// gate closed.
module clock_gate_idle;

  localparam int GATE_CLOSE = 5;

  longint quiet_edges = 0;
  longint closed_cycles = 0;
  longint idle_cycles = 0;
  longint idle_open_cycles = 0;

  always @(posedge efw_tb.clk) begin
    if (efw_tb.core_armed && efw_tb.core_high_edges >= 8 && efw_tb.axil_high_edges >= 8 && !efw_tb.s_axis_tvalid
        && efw_tb.s_axis_tready && !efw_tb.m_axis_tvalid && !efw_tb.s_axil_awvalid && !efw_tb.s_axil_wvalid
        && !efw_tb.scan_en && !efw_tb.test_mode)
      quiet_edges++;
    else
      quiet_edges = 0;
  end

  // The flags change between edges, so every probe sees them settled. The
  // interface gate opens in the cycle in which s_axis_tvalid rises, and the
  // source drives it before the falling edge.
  always @(negedge efw_tb.clk) begin
    clock_gate_watch::closed = quiet_edges >= GATE_CLOSE && !efw_tb.s_axis_tvalid;
    clock_gate_watch::idle = efw_tb.idle_window;
    if (clock_gate_watch::closed)
      closed_cycles++;
    if (clock_gate_watch::idle)
      idle_cycles++;
    if (clock_gate_watch::idle && !clock_gate_watch::closed)
      idle_open_cycles++;
  end

  final begin
    $display("GATE_WATCH gate_cells %0d awake_cells %0d srams %0d closed_cycles %0d idle_cycles %0d idle_not_quiet %0d",
             clock_gate_watch::gate_cells, clock_gate_watch::awake_cells, clock_gate_watch::sram_cells, closed_cycles,
             idle_cycles, idle_open_cycles);
    for (int group = 0; group < clock_gate_watch::groups; group++)
      $display("GATE %s cells %0d edges %0d closed_edges %0d closed_inputs %0d idle_edges %0d",
               clock_gate_watch::group_name[group], clock_gate_watch::group_cells[group],
               clock_gate_watch::group_edges[group], clock_gate_watch::group_closed_edges[group],
               clock_gate_watch::group_closed_inputs[group], clock_gate_watch::group_idle_edges[group]);
    if (clock_gate_watch::first_open != "")
      $display("GATE_WATCH first edge while closed: %s at %0.1f ns", clock_gate_watch::first_open,
               clock_gate_watch::first_open_ns);
  end

endmodule

bind efw_tb clock_gate_idle gate_watch();
bind sg13g2_slgcp_1 clock_gate_probe #(.SRAM(0)) clock_probe (.clock_in(CLK), .clock_out(GCLK));
bind RM_IHPSG13_1P_1024x64_c2_bm_bist clock_gate_probe #(.SRAM(1)) clock_probe (.clock_in(A_CLK), .clock_out(A_CLK));
bind RM_IHPSG13_1P_2048x64_c2_bm_bist clock_gate_probe #(.SRAM(1)) clock_probe (.clock_in(A_CLK), .clock_out(A_CLK));
