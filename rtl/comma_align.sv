module comma_align
  import lsync_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic [RAW_BITS-1:0] rx_data,
  input  logic                rx_valid,
  output logic [RAW_BITS-1:0] al_data,
  output logic                al_valid,
  output logic                al_first,
  output logic                al_locked,
  output logic                locked,
  output logic                lock_lost
);

  // window of the last two valid words
  // bit 0 of the older word never reaches a shift position, so it is not kept.
  // the window is reset to keep unknown bits out of the lock state.
  logic [2*RAW_BITS-1:1] window;
  logic                  window_valid;
  logic [1:0]            window_fill;

  always_ff @(posedge clk) begin
    if (reset) begin
      window <= '0;
    end else if (rx_valid) begin
      window <= {rx_data, window[2*RAW_BITS-1:RAW_BITS+1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= rx_valid;
    end
  end

  // words in the window since reset; the cleared half left by reset can
  // complete a comma (K28.5 starts with two zeros), so positions 1 to 19 wait
  // until both halves hold received words. Position 20 lies wholly in the
  // newest word and is searched from the first one.
  always_ff @(posedge clk) begin
    if (reset) begin
      window_fill <= '0;
    end else if (rx_valid) begin
      window_fill <= {window_fill[0], 1'b1};
    end
  end

  // comma search at shift positions 1 to 20
  logic [RAW_BITS-1:0] comma_at;

  always_comb begin
    for (int p = 1; p <= RAW_BITS; p++) begin
      comma_at[p-1] = window[p+9 -: 10] == COMMA_NEG || window[p+9 -: 10] == COMMA_POS;
    end
  end

  logic [RAW_BITS-1:0]   hit;
  logic [2*RAW_BITS-1:1] search_data;
  logic                  search_valid;

  always_ff @(posedge clk) begin
    hit <= comma_at & {window_fill[0], {(RAW_BITS - 1){window_fill[1]}}};
    search_data <= window;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= window_valid;
    end
  end

  // frame position of each valid word
  logic [4:0] position;

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
    end else if (search_valid) begin
      position <= position + 5'd1;
    end
  end

  // consecutive cycles without a valid word
  logic [6:0] idle_count;

  always_ff @(posedge clk) begin
    if (reset || search_valid) begin
      idle_count <= '0;
    end else if (idle_count != 7'(LOCK_IDLE_CYCLES)) begin
      idle_count <= idle_count + 7'd1;
    end
  end

  // lock state
  // offset is the one-hot shift position of the candidate or locked comma
  logic [RAW_BITS-1:0] offset;
  logic [4:0]          frame_position;
  logic [1:0]          comma_count;
  logic [1:0]          miss_count;

  logic                at_frame;
  logic                comma_here;
  logic                comma_any;
  logic [RAW_BITS-1:0] first_hit;
  logic                idle_limit;

  assign at_frame = search_valid && position == frame_position;
  assign comma_here = |(hit & offset);
  assign comma_any = |hit;
  assign first_hit = hit & (~hit + 20'd1);
  assign idle_limit = !search_valid && idle_count == 7'(LOCK_IDLE_CYCLES - 1);

  logic                locked_next;
  logic [RAW_BITS-1:0] offset_next;
  logic [4:0]          frame_position_next;
  logic [1:0]          comma_count_next;
  logic [1:0]          miss_count_next;
  logic                restart;
  logic                lost;

  always_comb begin
    locked_next = locked;
    offset_next = offset;
    frame_position_next = frame_position;
    comma_count_next = comma_count;
    miss_count_next = miss_count;
    restart = 1'b0;
    lost = 1'b0;

    if (locked) begin
      if (idle_limit) begin
        lost = 1'b1;
      end else if (at_frame && comma_here) begin
        miss_count_next = '0;
      end else if (at_frame) begin
        if (miss_count == 2'(LOCK_MISSES - 1)) begin
          lost = 1'b1;
        end else begin
          miss_count_next = miss_count + 2'd1;
        end
      end
      if (lost) begin
        locked_next = 1'b0;
        comma_count_next = '0;
        miss_count_next = '0;
      end
    end else begin
      if (search_valid && comma_any) begin
        if (at_frame && comma_here && comma_count != '0) begin
          if (comma_count == 2'(LOCK_COMMAS - 1)) begin
            locked_next = 1'b1;
            comma_count_next = '0;
            miss_count_next = '0;
          end else begin
            comma_count_next = comma_count + 2'd1;
          end
        end else begin
          restart = 1'b1;
          comma_count_next = 2'd1;
          offset_next = first_hit;
          frame_position_next = position;
        end
      end else if (at_frame) begin
        comma_count_next = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      offset <= '0;
      frame_position <= '0;
      comma_count <= '0;
      miss_count <= '0;
    end else begin
      locked <= locked_next;
      offset <= offset_next;
      frame_position <= frame_position_next;
      comma_count <= comma_count_next;
      miss_count <= miss_count_next;
    end
  end

  // barrel shift by the registered offset
  // the selected group always ends in the newest word, so the delay is the same for every offset
  logic [RAW_BITS-1:0] shifted;

  always_comb begin
    shifted = '0;
    for (int p = 1; p <= RAW_BITS; p++) begin
      shifted = shifted | (search_data[p+RAW_BITS-1 -: RAW_BITS] & {RAW_BITS{offset[p-1]}});
    end
  end

  always_ff @(posedge clk) begin
    al_data <= shifted;
  end

  // each word carries the lock state that it belongs to: the word of the third miss is still
  // locked, and the word of the third comma is already locked. Every frame position of a
  // locked link is marked first, the third miss's too, so that the decoder checks no
  // control character in its symbol 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      al_valid <= 1'b0;
      al_first <= 1'b0;
      al_locked <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      al_valid <= search_valid;
      al_first <= restart || (at_frame && (locked || locked_next || comma_count_next != '0));
      al_locked <= locked || locked_next;
      lock_lost <= lost;
    end
  end

endmodule
