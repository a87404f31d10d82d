// Bus cycle timer with its snapshot crossing into the core clock.
module cycle_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  // CONFIGURATION FROM CORE
  input  logic        cfg_link_enable,
  input  logic        cfg_cycle_master,
  input  logic        cfg_cycle_timer_enable,

  // RECEIVED CYCLE START
  input  logic        rx_start,           // pulse, speed code of a received packet seen
  input  logic        cycle_start_rx,     // pulse, good cycle start header
  input  logic [31:0] cycle_start_time,

  // SYS TIME
  output logic [31:0] cycle_time,         // {seconds, count, offset}
  output logic        cycle_begin,        // pulse, offset wrapped
  output logic        cycle_jump,         // pulse, a load moves the count other than to itself or the next
  output logic [15:0] cycle_ticks,
  output logic        ev_cycle_lost_toggle,

  // CORE SNAPSHOT
  output logic [31:0] cycle_time_core,
  output logic        cycle_time_core_valid
);

  localparam logic [11:0] OFFSET_LAST = 12'd3071;
  localparam logic [12:0] COUNT_LAST  = 13'd7999;

  // CONFIGURATION SYNC
  logic link_enable;
  logic cycle_master;
  logic timer_enable;

  sync_2ff #(.WIDTH(3)) u_cfg_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({cfg_link_enable, cfg_cycle_master, cfg_cycle_timer_enable}),
    .q     ({link_enable, cycle_master, timer_enable})
  );

  // TIME SINCE THE SPEED CODE
  // A cycle start carries the master's time as the packet goes out. The SYSCLK cycles from its speed code to
  // the load are added to it, half a tick each, so that the timer runs with the master's and a cycle begins
  // here about when it begins at the master, ahead of the cycle start. Saturates well above the length of a
  // cycle start at S100.
  logic [7:0] since_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start_q <= '0;
    end else if (rx_start) begin
      since_start_q <= 8'd1;
    end else if (since_start_q != 8'hFF) begin
      since_start_q <= since_start_q + 8'd1;
    end
  end

  // LOAD VALUE
  logic [12:0] load_offset_sum;
  logic        load_carry;
  logic [11:0] load_offset;
  logic [12:0] load_count;
  logic [6:0]  load_seconds;

  assign load_offset_sum = {1'b0, cycle_start_time[11:0]} + {6'd0, since_start_q[7:1]};
  assign load_carry      = (load_offset_sum > {1'b0, OFFSET_LAST});
  assign load_offset     = load_carry ? 12'(load_offset_sum - 13'd3072) : load_offset_sum[11:0];

  always_comb begin
    load_count   = cycle_start_time[24:12];
    load_seconds = cycle_start_time[31:25];
    if (load_carry) begin
      if (cycle_start_time[24:12] == COUNT_LAST) begin
        load_count   = '0;
        load_seconds = cycle_start_time[31:25] + 7'd1;
      end else begin
        load_count = cycle_start_time[24:12] + 13'd1;
      end
    end
  end

  // TIMER
  logic        half_q;                    // offset steps on every second edge
  logic [11:0] offset_q;
  logic [12:0] count_q;
  logic [6:0]  seconds_q;
  logic        load;
  logic        offset_wrap;

  assign load        = cycle_start_rx & ~cycle_master & timer_enable;
  assign offset_wrap = timer_enable & half_q & (offset_q == OFFSET_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_q    <= 1'b0;
      offset_q  <= '0;
      count_q   <= '0;
      seconds_q <= '0;
    end else if (load) begin
      half_q    <= since_start_q[0];
      offset_q  <= load_offset;
      count_q   <= load_count;
      seconds_q <= load_seconds;
    end else if (timer_enable) begin
      half_q <= ~half_q;
      if (offset_wrap) begin
        offset_q <= '0;
        if (count_q == COUNT_LAST) begin
          count_q   <= '0;
          seconds_q <= seconds_q + 7'd1;
        end else begin
          count_q <= count_q + 13'd1;
        end
      end else if (half_q) begin
        offset_q <= offset_q + 12'd1;
      end
    end
  end

  assign cycle_time = {seconds_q, count_q, offset_q};

  // CYCLE JUMP
  // Queued isochronous packets carry the low bits of their cycle number only, so after a load that moves the
  // count elsewhere they cannot be told from the new cycle's.
  logic [12:0] count_next;

  assign count_next = (count_q == COUNT_LAST) ? '0 : count_q + 13'd1;
  assign cycle_jump = load && (load_count != count_q) && (load_count != count_next);

  // CYCLE BEGIN AND TICKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_begin <= 1'b0;
      cycle_ticks <= '0;
    end else begin
      cycle_begin <= offset_wrap & ~load;
      cycle_ticks <= {count_q[3:0], 11'd0} + {1'b0, count_q[3:0], 10'd0} + {4'd0, offset_q};
    end
  end

  // CYCLE LOST
  // Armed by the first received cycle start, so that enabling the link on a bus
  // without a cycle master reports nothing.
  logic armed_q;
  logic start_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q              <= 1'b0;
      start_seen_q         <= 1'b0;
      ev_cycle_lost_toggle <= 1'b0;
    end else if (!link_enable || cycle_master) begin
      armed_q      <= 1'b0;
      start_seen_q <= 1'b0;
    end else if (load) begin
      armed_q      <= 1'b1;
      start_seen_q <= 1'b1;
    end else if (offset_wrap) begin
      start_seen_q <= 1'b0;
      if (armed_q && !start_seen_q) begin
        ev_cycle_lost_toggle <= ~ev_cycle_lost_toggle;
      end
    end
  end

  // SNAPSHOT, SYS SIDE
  logic        snap_req_q;
  logic        snap_req;
  logic        snap_ack_q;
  logic [31:0] snap_hold_q;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req_q),
    .q     (snap_req)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack_q  <= 1'b0;
      snap_hold_q <= '0;
    end else if (snap_req != snap_ack_q) begin
      snap_ack_q  <= snap_req;
      snap_hold_q <= cycle_time;
    end
  end

  // SNAPSHOT, CORE SIDE
  // snap_hold_q is read in clk_core without a synchronizer. It changes only
  // together with snap_ack_q, which reaches this side two flops later.
  logic snap_ack;
  logic primed_q;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (snap_ack_q),
    .q     (snap_ack)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      snap_req_q            <= 1'b0;
      primed_q              <= 1'b0;
      cycle_time_core       <= '0;
      cycle_time_core_valid <= 1'b0;
    end else begin
      cycle_time_core_valid <= 1'b0;
      if (snap_ack == snap_req_q) begin
        snap_req_q <= ~snap_req_q;
        primed_q   <= 1'b1;
        if (primed_q) begin
          cycle_time_core       <= snap_hold_q;
          cycle_time_core_valid <= 1'b1;
        end
      end
    end
  end

endmodule
