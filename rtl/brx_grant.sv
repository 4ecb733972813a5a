// ----------------------------------------------------------------------------
// brx_grant.sv : grant descriptors, time base, queues and burst timers
// ----------------------------------------------------------------------------
module brx_grant
  import brx_pkg::*;
#(
  parameter int PORTS       = 8,
  parameter int START_AHEAD = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  // One edge ahead of rst_n, for grant_ready alone
  input  logic                  ready_rst_n,
  input  logic                  scan_en,

  input  logic                  grant_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           grant_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  grant_ready,

  input  logic [31:0]           lead_min,
  input  logic [31:0]           window,
  output logic [31:0]           now,
  output logic                  time_set,
  output logic                  drop_late,
  output logic                  drop_window,
  output logic                  drop_overlap,
  output logic                  drop_length,
  output logic                  drop_notime,
  output logic                  drop_type,
  output logic [5:0]            drop_flush,

  output logic [PORTS-1:0]      burst_start,
  output logic [PORTS-1:0][7:0] burst_onu,
  output logic [PORTS-1:0][15:0] burst_length
);

  localparam int DEPTH      = 4;
  // A grant is decided in one cycle and written into its queue in the next,
  // and must still be ahead of the counter in the cycle after that
  localparam int LEAD_FLOOR = START_AHEAD + 2;

  localparam logic [1:0] TYPE_GRANT = 2'b00;
  localparam logic [1:0] TYPE_SET   = 2'b01;

  // ------------------------------------------------------------------------
  // Input and skid registers
  // ------------------------------------------------------------------------
  logic [31:0] stamp;
  logic        take;
  logic        in_valid;
  logic        in_fresh;
  logic [60:0] in_data;
  logic [31:0] in_stamp;
  logic        skid_valid;
  logic [60:0] skid_data;
  logic [31:0] skid_stamp;
  logic        in_load;
  logic        leave;
  logic [60:0] pin_data;
  logic [31:0] pin_stamp;

  // Bits 61:59 are ignored and not stored
  assign pin_data = {grant_data[63:62], grant_data[58:0]};
  assign take     = grant_valid && grant_ready;

  // Two cycles early, for the two cycles from the first in the input
  // register to the load of the counter
  assign pin_stamp = stamp - 32'd2;
  assign in_load = !in_valid || leave;

  // Free-running stamp of the transfer cycle, never loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      in_fresh    <= 1'b0;
      skid_valid  <= 1'b0;
      grant_ready <= 1'b0;
    end else begin
      if (in_load) begin
        in_valid <= skid_valid || take;
        in_fresh <= skid_valid || take;
      end else begin
        in_fresh <= 1'b0;
      end
      skid_valid  <= skid_valid ? !in_load : (take && !in_load);
      grant_ready <= skid_valid ? in_load : !(take && !in_load);
    end
    // Low from the edge before the one that resets the logic behind it, and
    // still low until that logic leaves reset
    if (!ready_rst_n) begin
      grant_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_load) begin
      in_data  <= skid_valid ? skid_data  : pin_data;
      in_stamp <= skid_valid ? skid_stamp : pin_stamp;
    end
    // Loaded in every cycle it is empty, so the pins drive no enable
    if (!skid_valid) begin
      skid_data  <= pin_data;
      skid_stamp <= pin_stamp;
    end
  end

  // ------------------------------------------------------------------------
  // Descriptor fields
  // ------------------------------------------------------------------------
  logic [1:0]  in_type;
  logic [31:0] in_start;
  logic [15:0] in_length;
  logic [7:0]  in_onu;
  logic [2:0]  in_port;
  logic        is_grant;
  logic        is_set;

  assign in_type   = in_data[60:59];
  assign in_start  = in_data[31:0];
  assign in_length = in_data[47:32];
  assign in_onu    = in_data[55:48];
  assign in_port   = in_data[58:56];
  assign is_grant  = in_type == TYPE_GRANT;
  assign is_set    = in_type == TYPE_SET;

  // ------------------------------------------------------------------------
  // Values prepared in the first cycle in the input register
  // ------------------------------------------------------------------------
  logic [PORTS-1:0][31:0] limit;
  logic [PORTS-1:0]       limit_valid;
  logic [31:0]            calc;
  logic [31:0]            fire;
  logic [31:0]            burst_end;
  logic                   overlap;
  logic signed [31:0]     overlap_gap;

  assign overlap_gap = in_start - limit[in_port];

  // A grant's calc is start - now, kept current while it waits. A set's calc
  // is its age, so the counter loads T + age and reads T in the transfer cycle.
  always_ff @(posedge clk) begin
    if (in_fresh) begin
      if (is_set) begin
        calc <= stamp - in_stamp;
      end else begin
        calc <= in_start + ~now;
      end
      fire      <= in_start - 32'(START_AHEAD);
      burst_end <= in_start + {16'd0, in_length};
      overlap   <= limit_valid[in_port] && overlap_gap < 32'(MIN_BURST_GAP);
    end else begin
      calc <= calc - 32'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Checks, in the order of the interface specification
  // ------------------------------------------------------------------------
  logic [PORTS-1:0]        queue_full;
  logic                    decide;
  logic                    check;
  logic                    fail_notime;
  logic                    fail_length;
  logic                    fail_late;
  logic                    fail_window;
  logic                    fail_overlap;
  logic                    enqueue;
  logic                    load_time;

  assign decide = in_valid && !in_fresh;
  assign check  = decide && is_grant && !queue_full[in_port];
  assign leave  = decide && !(is_grant && queue_full[in_port]);

  assign fail_notime  = !time_set;
  assign fail_length  = in_length < 16'(MIN_BURST_LEN);
  assign fail_late    = calc < lead_min || calc[31] || calc < 32'(LEAD_FLOOR);
  assign fail_window  = calc >= window;
  assign fail_overlap = overlap;

  assign enqueue   = check && !fail_notime && !fail_length && !fail_late && !fail_window && !fail_overlap;
  assign load_time = decide && is_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_notime  <= 1'b0;
      drop_length  <= 1'b0;
      drop_late    <= 1'b0;
      drop_window  <= 1'b0;
      drop_overlap <= 1'b0;
      drop_type    <= 1'b0;
    end else begin
      drop_notime  <= check && fail_notime;
      drop_length  <= check && !fail_notime && fail_length;
      drop_late    <= check && !fail_notime && !fail_length && fail_late;
      drop_window  <= check && !fail_notime && !fail_length && !fail_late && fail_window;
      drop_overlap <= check && !fail_notime && !fail_length && !fail_late && !fail_window && fail_overlap;
      drop_type    <= decide && !is_grant && !is_set;
    end
  end

  // ------------------------------------------------------------------------
  // Time base
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now      <= '0;
      time_set <= 1'b0;
    end else begin
      now      <= load_time ? in_start + calc : now + 32'd1;
      time_set <= time_set || load_time;
    end
  end

  // End of the last accepted grant, one a port; the next must start 64 later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_valid <= '0;
    end else if (load_time) begin
      limit_valid <= '0;
    end else if (enqueue) begin
      limit_valid[in_port] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      limit[in_port] <= burst_end;
    end
  end

  // ------------------------------------------------------------------------
  // Push stage
  // ------------------------------------------------------------------------
  // An accepted grant is written into its queue one cycle after the
  // decision, so that the checks and the way along the north channel to the
  // queue above each port take a cycle each. The next decision comes two
  // cycles after this one at the earliest, and a set never meets a push.
  logic [PORTS-1:0] push_port;
  logic [31:0]      push_fire;
  logic [15:0]      push_length;
  logic [7:0]       push_onu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_port <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        push_port[p] <= enqueue && in_port == 3'(p);
      end
    end
  end

  // Read only in the cycle after an enqueue, so loaded in every cycle
  always_ff @(posedge clk) begin
    push_fire   <= fire;
    push_length <= in_length;
    push_onu    <= in_onu;
  end

  // ------------------------------------------------------------------------
  // Queues and burst timers
  // ------------------------------------------------------------------------
  logic [PORTS-1:0]      start_match;
  logic [PORTS-1:0][2:0] flush_part;
  logic [5:0]            flush_sum;
  logic                  flush_load;

  for (genvar p = 0; p < PORTS; p++) begin : gen_queue
    logic [1:0]           wr_ptr;
    logic [1:0]           rd_ptr;
    logic [2:0]           count;
    logic                 push;
    logic [DEPTH-1:0]     write_entry;
    logic [DEPTH-1:0]     entry_clk;
    logic [DEPTH-1:0][31:0] entry_fire;
    logic [DEPTH-1:0][15:0] entry_length;
    logic [DEPTH-1:0][7:0]  entry_onu;
    logic                 match;

    assign push       = push_port[p];
    assign queue_full[p] = count[2];
    assign match      = count != 3'd0 && entry_fire[rd_ptr] == now;
    assign start_match[p] = match;

    // Grants that a set in this cycle drops, registered beside the queue
    always_ff @(posedge clk) begin
      flush_part[p] <= count - {2'd0, match};
    end

    // Entry registers
    for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
      assign write_entry[e] = push && wr_ptr == 2'(e);

      brx_clock_gate u_gate (
        .clk     (clk),
        .en      (write_entry[e]),
        .test_en (scan_en),
        .gclk    (entry_clk[e])
      );

      logic [31:0] stored_fire;
      logic [15:0] stored_length;
      logic [7:0]  stored_onu;

      always_ff @(posedge entry_clk[e]) begin
        stored_fire   <= push_fire;
        stored_length <= push_length;
        stored_onu    <= push_onu;
      end

      assign entry_fire[e]   = stored_fire;
      assign entry_length[e] = stored_length;
      assign entry_onu[e]    = stored_onu;
    end

    // Pointers; a set drops every grant that has not started
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_ptr <= '0;
        rd_ptr <= '0;
        count  <= '0;
      end else if (load_time) begin
        rd_ptr <= wr_ptr;
        count  <= '0;
      end else begin
        if (push) begin
          wr_ptr <= wr_ptr + 2'd1;
        end
        if (match) begin
          rd_ptr <= rd_ptr + 2'd1;
        end
        count <= count + {2'd0, push} - {2'd0, match};
      end
    end

    // Burst start, ONU and length toward the partition
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        burst_start[p] <= 1'b0;
      end else begin
        burst_start[p] <= match;
      end
    end

    always_ff @(posedge clk) begin
      burst_onu[p]    <= entry_onu[rd_ptr];
      burst_length[p] <= entry_length[rd_ptr];
    end

    a_queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      count <= 3'(DEPTH));
  end

  // Grants dropped by a set, counted one cycle after it
  always_comb begin
    flush_sum = '0;
    for (int p = 0; p < PORTS; p++) begin
      flush_sum = flush_sum + {3'd0, flush_part[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_load <= 1'b0;
      drop_flush <= '0;
    end else begin
      flush_load <= load_time;
      drop_flush <= flush_load ? flush_sum : 6'd0;
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  a_ready_holds_skid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !skid_valid || !grant_ready);

  a_enqueue_has_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !enqueue || !queue_full[in_port]);

  // The push stage never meets a decision, so the queue that a decision
  // reads is up to date
  a_push_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push_port == '0 || !decide);

  a_starts_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (burst_start & start_match) == '0);

endmodule
