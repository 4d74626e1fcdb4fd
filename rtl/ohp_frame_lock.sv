module ohp_frame_lock
  import ohp_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic [9:0] rounds,
  input  logic       is_overhead,
  input  logic       moved,
  output logic       at_overhead,
  output logic [7:0] overhead_index,
  output logic [CALENDAR_SLOTS-1:0] slot,
  output logic       frame_lock,
  output logic       lock_loss
);

  logic       candidate;
  logic [2:0] misses;
  logic [9:0] rounds_left;
  logic [9:0] rounds_less;
  logic       expected;
  logic       found;
  logic       round_last;

  assign expected = at_overhead & overhead_index[0];
  // a block from a new source lane ends lock and candidate, and may itself start the search
  assign found = (moved | ~frame_lock & ~candidate) & is_overhead;

  // the round count changes at most once in 20 cycles, so its decrement and end
  // test are registered ahead of use; a rounds value of 0 is taken as 1
  always_ff @(posedge clk) begin
    rounds_less <= rounds_left - 10'd1;
    round_last <= rounds_left[9:1] == 9'd0;
  end

  // block position, kept as one-hot slot, round count and one-hot overhead index
  // to avoid one wide counter
  always_ff @(posedge clk) begin
    if (rst) begin
      at_overhead <= 1'b0;
      overhead_index <= 8'h01;
      slot <= CALENDAR_SLOTS'(1);
      rounds_left <= 10'd0;
    end else if (found || at_overhead) begin
      at_overhead <= 1'b0;
      slot <= CALENDAR_SLOTS'(1);
      rounds_left <= rounds;
      if (found) begin
        overhead_index <= 8'h01;
      end
    end else if (slot[CALENDAR_SLOTS-1]) begin
      slot <= CALENDAR_SLOTS'(1);
      rounds_left <= rounds_less;
      if (round_last) begin
        at_overhead <= 1'b1;
        overhead_index <= {overhead_index[6:0], overhead_index[7]};
      end
    end else begin
      slot <= {slot[CALENDAR_SLOTS-2:0], 1'b0};
    end
  end

  // search, candidate, lock
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate <= 1'b0;
      frame_lock <= 1'b0;
      misses <= 3'd0;
      lock_loss <= 1'b0;
    end else begin
      lock_loss <= 1'b0;
      if (moved) begin
        candidate <= is_overhead;
        frame_lock <= 1'b0;
        misses <= 3'd0;
        lock_loss <= frame_lock;
      end else if (found) begin
        candidate <= 1'b1;
      end else if (expected) begin
        candidate <= 1'b0;
        if (candidate) begin
          frame_lock <= is_overhead;
          misses <= 3'd0;
        end else if (frame_lock) begin
          if (is_overhead) begin
            misses <= 3'd0;
          end else if (misses == 3'(FRAME_MISSES - 1)) begin
            frame_lock <= 1'b0;
            misses <= 3'd0;
            lock_loss <= 1'b1;
          end else begin
            misses <= misses + 3'd1;
          end
        end
      end
    end
  end

endmodule
