// Input stage: skid buffer, framing, position count and advance control.
module efw_input
  import efw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ports_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  input  logic [10:0] cfg_lines,
  input  logic        out_room,
  input  logic        out_busy,
  input  logic        clear_toggle,
  input  logic [2:0]  clear_mask,
  input  logic        reset_window,
  output logic        advance,
  output logic        frame_start,
  output logic [10:0] pos_row,
  output logic [10:0] pos_col,
  output logic [31:0] pos_pixel,
  output logic        pos_in_image,
  output logic [2:0]  status_sticky,
  output logic        status_busy,
  output logic        status_flush,
  output logic        if_enable
);

  localparam logic [10:0] LAST_COLUMN = 11'(LINE_WIDTH - 1);

  localparam logic [1:0] STATE_WAIT  = 2'd0;
  localparam logic [1:0] STATE_FRAME = 2'd1;
  localparam logic [1:0] STATE_FLUSH = 2'd2;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        flush_due;

  // ACCEPT SIDE
  logic        accept;
  logic        push;
  logic        in_frame;
  logic [10:0] accept_row;   // position of the next beat inside a frame
  logic [10:0] accept_col;
  logic [10:0] expected_col;
  logic        frame_end;
  logic        line_error;
  logic        frame_abort;
  logic        dropped;
  logic        flush_end;

  // PORT REGISTERS
  // Every input goes straight into a flop, so the port budget holds no logic.
  logic        port_valid;
  logic [51:0] port_data;
  logic        port_last;
  logic        port_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= s_axis_tvalid & s_axis_tready;
  end

  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata[51:0];
    port_last <= s_axis_tlast;
    port_user <= s_axis_tuser;
  end

  assign accept = port_valid;
  assign in_frame = (state == STATE_FRAME);
  assign push = accept & (port_user | in_frame);
  assign expected_col = port_user ? 11'd0 : accept_col;
  assign frame_end = accept & ~port_user & in_frame & (accept_row == cfg_lines - 11'd1) & (accept_col == LAST_COLUMN);
  assign line_error = push & (port_last != (expected_col == LAST_COLUMN));
  assign frame_abort = accept & port_user & in_frame;
  assign dropped = accept & ~port_user & (state != STATE_FRAME);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_row <= 11'd0;
      accept_col <= 11'd0;
    end else if (push) begin
      if (port_user) begin
        accept_row <= 11'd0;
        accept_col <= 11'd1;
      end else if (accept_col == LAST_COLUMN) begin
        accept_row <= accept_row + 11'd1;
        accept_col <= 11'd0;
      end else begin
        accept_col <= accept_col + 11'd1;
      end
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      STATE_WAIT: begin
        if (accept && port_user)
          state_next = STATE_FRAME;
      end
      STATE_FRAME: begin
        if (frame_end)
          state_next = STATE_FLUSH;
      end
      default: begin
        if (flush_end)
          state_next = STATE_WAIT;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= STATE_WAIT;
    else
      state <= state_next;
  end

  // SKID BUFFER
  // Three entries: one beat in the skid, one in the port register and one
  // more offered while the registered ready falls.
  logic [2:0][51:0] skid_data;
  logic [2:0]       skid_start;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic             skid_valid;
  logic             pop;

  assign skid_valid = (skid_count != 2'd0);
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      skid_start <= 3'b000;
    end else begin
      skid_count <= skid_count_next;
      if (push) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
        skid_start[write_pointer] <= port_user;
      end
      if (pop)
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_pointer == 2'(entry))
        skid_data[entry] <= port_data;
    end
  end

  // A frame's last beat may be taken in any cycle with ready high, so ready
  // drops for one cycle after each such cycle while the last beat is due.
  // That keeps the flush free of beats with no bubble at full rate.
  logic last_due;

  assign last_due = in_frame & (accept_row == cfg_lines - 11'd1) &
                    (port_valid ? (~port_user & (accept_col == LAST_COLUMN - 11'd1)) : (accept_col == LAST_COLUMN));

  // The ready flop is cleared by the port reset, one edge ahead of the logic.
  // A beat taken now and one more while ready falls must both find room.
  always_ff @(posedge clk or negedge ports_n) begin
    if (!ports_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= (state_next != STATE_FLUSH) & ~(last_due & s_axis_tready) & ({1'b0, skid_count_next} + {2'b00, s_axis_tready} <= 3'd2);
  end

  // ADVANCE AND POSITION
  logic        head_start;
  logic [51:0] head_data;
  logic        load_pixel;
  logic        load_flush;
  logic        advance_next;
  logic [10:0] next_row;
  logic [10:0] next_col;
  logic        last_pixel;

  assign head_start = skid_start[read_pointer];
  assign head_data = skid_data[read_pointer];
  assign load_pixel = skid_valid & ~flush_due & out_room;
  assign load_flush = flush_due & out_room;
  assign advance_next = load_pixel | load_flush;
  assign pop = load_pixel;

  always_comb begin
    next_row = pos_row;
    next_col = pos_col + 11'd1;
    if (pos_col == LAST_COLUMN) begin
      next_row = pos_row + 11'd1;
      next_col = 11'd0;
    end
    if (load_pixel && head_start) begin
      next_row = 11'd0;
      next_col = 11'd0;
    end
  end

  assign last_pixel = load_pixel & ~head_start & (pos_row == cfg_lines - 11'd1) & (pos_col == LAST_COLUMN - 11'd1);
  assign flush_end = load_flush & (pos_row == cfg_lines + 11'(FLUSH_ROWS - 1)) & (pos_col == LAST_COLUMN - 11'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
      frame_start <= 1'b0;
      flush_due <= 1'b0;
      pos_row <= 11'd0;
      pos_col <= 11'd0;
      pos_in_image <= 1'b0;
    end else begin
      advance <= advance_next;
      frame_start <= load_pixel & head_start;
      if (last_pixel)
        flush_due <= 1'b1;
      else if (flush_end || (load_pixel && head_start))
        flush_due <= 1'b0;
      if (advance_next) begin
        pos_row <= next_row;
        pos_col <= next_col;
        pos_in_image <= (next_row < cfg_lines);
      end
    end
  end

  // SATURATION TERMS
  function automatic logic [5:0] saturation(input logic [7:0] cb, input logic [7:0] cr);
    logic [7:0] cb_magnitude;
    logic [7:0] cr_magnitude;
    logic [8:0] sum;
    cb_magnitude = cb[7] ? {1'b0, cb[6:0]} : 8'd128 - cb;
    cr_magnitude = cr[7] ? {1'b0, cr[6:0]} : 8'd128 - cr;
    sum = {1'b0, cb_magnitude} + {1'b0, cr_magnitude};
    return (sum[8:2] > 7'd63) ? 6'd63 : sum[7:2];
  endfunction

  always_ff @(posedge clk) begin
    if (load_pixel)
      pos_pixel <= {head_data[9:0], head_data[35:26], saturation(head_data[17:10], head_data[25:18]), saturation(head_data[43:36], head_data[51:44])};
  end

  // STATUS
  logic clear_seen;
  logic clear_pending;

  assign clear_pending = (clear_toggle != clear_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      status_sticky <= 3'b000;
    end else begin
      clear_seen <= clear_toggle;
      status_sticky <= (status_sticky & ~(clear_pending ? clear_mask : 3'b000)) | {dropped, frame_abort, line_error};
    end
  end

  assign status_busy = (state != STATE_WAIT);
  assign status_flush = (state == STATE_FLUSH);

  // INTERFACE GATE ENABLE
  // The gate is clocked near the pin, 3.5 ns ahead of the registers, so s_axis_tvalid has
  // little time to reach it. The kept wire holds the registered terms apart, so that
  // tvalid passes one OR gate only.
  (* keep *) logic if_wake;
  logic last_wait;

  // While the last beat is due, ready toggles on every edge, so the gate stays open. The
  // term is registered like the others; in its first cycle the beat that raised last_due
  // still holds the gate through port_valid or skid_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_wait <= 1'b0;
    else
      last_wait <= last_due;
  end

  assign if_wake = port_valid | skid_valid | status_flush | flush_due | advance | out_busy | clear_pending | reset_window | last_wait;
  assign if_enable = s_axis_tvalid | if_wake;

endmodule
