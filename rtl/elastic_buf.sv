module elastic_buf
  import lsync_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic [WORD_BITS-1:0]      word_data,
  input  logic                      word_valid,
  input  logic [2:0]                word_index,
  input  logic                      position,
  input  logic                      arrival,
  input  logic [SEQ_BITS-1:0]       arrival_seq,
  input  logic                      arrival_clear,
  input  logic                      lock_clear,
  input  logic                      frame_failed,
  input  logic                      phase_clear,
  input  logic [OFFSET_BITS-1:0]    offset,
  input  logic                      rel_read,
  input  logic                      rel_clear,
  input  logic [SRAM_ADDR_BITS-1:0] rel_addr,
  input  logic                      mask,
  input  logic                      scan_en,
  output logic [WORD_BITS-1:0]      rd_data,
  output logic                      rd_flag,
  output logic                      frame_stored
);

  localparam int ENTRIES = WRITE_STAGE_WORDS;

  // frame slot and state
  // every frame position of a locked link takes a slot, with or without a frame. A phase change
  // or loss of lock seen after a frame's arrival keeps that frame from setting its valid bit,
  // also while its last word waits in the write stage.
  logic [SEQ_BITS-1:0] arrival_seq_q;
  logic                position_q;
  logic                miss_q;
  logic [SEQ_BITS-1:0] frame_slot;
  logic                frame_ok;
  logic                frame_kill;

  assign frame_kill = lock_clear || arrival_clear;

  always_ff @(posedge clk) begin
    if (position) begin
      arrival_seq_q <= arrival_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      position_q <= 1'b0;
      miss_q <= 1'b0;
    end else begin
      position_q <= position;
      miss_q <= position && !arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (position_q) begin
      frame_slot <= arrival_seq_q + offset[SEQ_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_ok <= 1'b0;
    end else if (arrival) begin
      frame_ok <= !lock_clear;
    end else if (frame_kill) begin
      frame_ok <= 1'b0;
    end
  end

  // slots that no frame writes
  // a position without a comma clears its own slot, and a raised offset clears the slots that
  // its frames skip, so that no slot keeps a frame for a later round. The skipped slots start
  // after the furthest slot taken so far, whose offset from the last position is front_offset,
  // since a lowered offset has its positions take slots that earlier ones took already.
  // Positions are one bx apart while locked. The step and the first slot are registered with
  // the frame's slot, and the clears start one cycle later.
  logic [OFFSET_BITS-1:0] front_offset;
  logic [OFFSET_BITS-1:0] taken_offset;
  logic                   last_known;
  logic [OFFSET_BITS:0]   offset_step;
  logic                   step_known;
  logic [SEQ_BITS-1:0]    skip_slot;
  logic                   sweep_load;
  logic                   sweep_miss;
  logic                   offset_rise;
  logic [SEQ_BITS-1:0]    sweep_slot;
  logic [OFFSET_BITS:0]   sweep_count;
  logic                   sweep_clear;

  always_ff @(posedge clk) begin
    if (reset || frame_kill) begin
      last_known <= 1'b0;
    end else if (position_q) begin
      last_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (position_q) begin
      taken_offset <= offset;
      offset_step <= {offset[OFFSET_BITS-1], offset} - {front_offset[OFFSET_BITS-1], front_offset};
      step_known <= last_known;
      skip_slot <= arrival_seq_q + front_offset[SEQ_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_load && (!step_known || !offset_step[OFFSET_BITS])) begin
      front_offset <= taken_offset;
    end else if (sweep_load) begin
      front_offset <= front_offset - OFFSET_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_load <= 1'b0;
      sweep_miss <= 1'b0;
    end else begin
      sweep_load <= position_q;
      sweep_miss <= miss_q;
    end
  end

  assign offset_rise = step_known && !offset_step[OFFSET_BITS] && offset_step != '0;
  assign sweep_clear = sweep_count != '0;

  always_ff @(posedge clk) begin
    if (reset || frame_kill) begin
      sweep_count <= '0;
    end else if (sweep_load && offset_rise) begin
      sweep_count <= offset_step + (OFFSET_BITS + 1)'(sweep_miss);
    end else if (sweep_load) begin
      sweep_count <= (OFFSET_BITS + 1)'(sweep_miss);
    end else if (sweep_clear) begin
      sweep_count <= sweep_count - (OFFSET_BITS + 1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_load && offset_rise) begin
      sweep_slot <= skip_slot;
    end else if (sweep_load) begin
      sweep_slot <= frame_slot;
    end else if (sweep_clear) begin
      sweep_slot <= sweep_slot + SEQ_BITS'(1);
    end
  end

  // write stage
  // head and tail are one-hot, so no pointer value lies outside the three entries
  logic [ENTRIES-1:0]                     entry_busy;
  logic [ENTRIES-1:0]                     entry_set;
  logic [ENTRIES-1:0][WORD_BITS-1:0]      entry_data;
  logic [ENTRIES-1:0][SRAM_ADDR_BITS-1:0] entry_address;
  logic [ENTRIES-1:0]                     head;
  logic [ENTRIES-1:0]                     tail;
  logic                                   head_busy;
  logic                                   head_set;
  logic [WORD_BITS-1:0]                   head_data;
  logic [SRAM_ADDR_BITS-1:0]              head_address;
  logic                                   push;
  logic                                   push_complete;
  logic                                   push_set;
  logic                                   pop;

  always_comb begin
    head_busy = 1'b0;
    head_set = 1'b0;
    head_data = '0;
    head_address = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_busy = head_busy | (entry_busy[i] & head[i]);
      head_set = head_set | (entry_set[i] & head[i]);
      head_data = head_data | (entry_data[i] & {WORD_BITS{head[i]}});
      head_address = head_address | (entry_address[i] & {SRAM_ADDR_BITS{head[i]}});
    end
  end

  assign push = word_valid;
  assign push_complete = word_index == 3'(WORDS_PER_FRAME - 1) && frame_ok && !frame_kill;

  // the frame checks end with the last word, so a failing frame is written but sets no valid bit
  assign push_set = push_complete && !frame_failed;
  assign pop = !rel_read && head_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= ENTRIES'(1);
      tail <= ENTRIES'(1);
    end else begin
      if (pop) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
      end
      if (push) begin
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (reset) begin
        entry_busy[i] <= 1'b0;
      end else if (push && tail[i]) begin
        entry_busy[i] <= 1'b1;
      end else if (pop && head[i]) begin
        entry_busy[i] <= 1'b0;
      end
    end
  end

  // entries, each on its own clock
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_clk;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_load[i] = push && tail[i];

    clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_load[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_data[i] <= word_data;
      entry_address[i] <= {frame_slot, word_index};
      if (!scan_en && !reset) begin
        entry_clock_open : assert (entry_load[i]);
      end
    end
  end

  // a first word takes the set from every waiting last word of its slot, since its frame
  // overwrites that slot and the set would otherwise land after the first word's clear
  logic                                   first_word;
  logic [ENTRIES-1:0]                     entry_overwritten;
  logic                                   head_overwritten;

  assign first_word = push && word_index == 3'd0;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_overwritten[i] = first_word && entry_address[i][SRAM_ADDR_BITS-1:3] == frame_slot;
    end
  end

  assign head_overwritten = |(entry_overwritten & head);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (reset) begin
        entry_set[i] <= 1'b0;
      end else if (push && tail[i]) begin
        entry_set[i] <= push_set;
      end else if (frame_kill || entry_overwritten[i]) begin
        entry_set[i] <= 1'b0;
      end
    end
  end

  // sram pin registers
  // reads have the port during the window and the write stage drains in every other cycle.
  logic                      sram_enable;
  logic                      sram_write;
  logic [SRAM_ADDR_BITS-1:0] sram_address;
  logic [WORD_BITS-1:0]      sram_wdata;
  logic [WORD_BITS-1:0]      sram_rdata;
  logic                      sram_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_last <= 1'b0;
    end else begin
      sram_enable <= rel_read || pop;
      sram_write <= pop;
      sram_last <= pop && head_set && !frame_kill && !head_overwritten;
    end
  end

  // past rel_read, pop is head_busy; naming it so keeps the two arms from
  // being taken as exclusive, which the equivalence reference writes with an
  // x for neither
  always_ff @(posedge clk) begin
    if (rel_read) begin
      sram_address <= rel_addr;
    end else if (head_busy) begin
      sram_address <= head_address;
    end
  end

  logic wdata_load;
  logic wdata_clk;

  assign wdata_load = pop;

  clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (wdata_load),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= head_data;
    if (!scan_en && !reset) begin
      wdata_clock_open : assert (wdata_load);
    end
  end

  sram_256x64 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_address),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // release stage
  logic                release_first;
  logic                release_clear;
  logic [SEQ_BITS-1:0] release_slot;
  logic                window_mask;
  logic                window_flag;
  logic                read_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_first <= 1'b0;
      release_clear <= 1'b0;
    end else begin
      release_first <= rel_read && rel_addr[2:0] == 3'd0;
      release_clear <= rel_clear;
    end
  end

  always_ff @(posedge clk) begin
    release_slot <= rel_addr[SRAM_ADDR_BITS-1:3];
  end

  always_ff @(posedge clk) begin
    if (rel_read && rel_addr[2:0] == 3'd0) begin
      window_mask <= mask;
    end
  end

  // slot valid bits
  // a frame's bit is set from the pin registers, in the cycle in which the macro writes its
  // last word.
  logic [SLOTS-1:0] slot_valid;
  logic             clear_all;

  assign clear_all = lock_clear || phase_clear || arrival_clear;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset || clear_all) begin
        slot_valid[s] <= 1'b0;
      end else if (release_clear && release_slot == SEQ_BITS'(s)) begin
        slot_valid[s] <= 1'b0;
      end else if (sweep_clear && sweep_slot == SEQ_BITS'(s)) begin
        slot_valid[s] <= 1'b0;
      end else if (first_word && frame_slot == SEQ_BITS'(s)) begin
        slot_valid[s] <= 1'b0;
      end else if (sram_last && sram_address[SRAM_ADDR_BITS-1:3] == SEQ_BITS'(s)) begin
        slot_valid[s] <= 1'b1;
      end
    end
  end

  // window flag
  // the bit is taken one cycle after the release stage, so that a phase change that comes with
  // the window's first cycle still flags it. The slot's own clear lands on the same edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      window_flag <= 1'b1;
    end else if (release_first) begin
      window_flag <= window_mask || !slot_valid[release_slot] || phase_clear;
    end
  end

  // masked read register
  // loads only in the cycle after a read, because the macro's output is not defined otherwise.
  logic read_done_q;
  logic read_load;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= sram_enable && !sram_write;
    end
    read_done_q <= read_done;
  end

  // the data bits open for the reads, for the zeros after the last one and for the reset
  assign read_load = reset || read_done || read_done_q;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_load),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      rd_data <= '0;
    end else begin
      rd_data <= sram_rdata & {WORD_BITS{read_done && !window_flag}};
    end
    if (!scan_en && !reset) begin
      read_clock_open : assert (read_load);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_flag <= 1'b0;
    end else begin
      rd_flag <= read_done && window_flag;
    end
  end

  // arrival phase strobe
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_stored <= 1'b0;
    end else begin
      frame_stored <= push && push_complete;
    end
  end

  // read meeting a write
  // only words of frames that can still set their valid bit count. A phase change ends that at
  // once for the frames that arrived before it, although their own clear reaches them only at
  // the decoder's output, because a phase change can shorten a bx enough for a legal depth to
  // read the slot of such a frame.
  logic [ENTRIES-1:0]       entry_live;
  logic                     sram_live;
  logic                     frame_live;
  logic                     push_live;
  logic [ARRIVAL_DELAY-2:0] phase_line;
  logic                     phase_recent;
  logic [SEQ_BITS-1:0]      read_slot;
  logic                     slot_pending;

  assign phase_recent = phase_clear || |phase_line;
  assign push_live = frame_live && !frame_kill && !phase_clear;
  assign read_slot = rel_addr[SRAM_ADDR_BITS-1:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_line <= '0;
      frame_live <= 1'b0;
    end else begin
      phase_line <= {phase_line[ARRIVAL_DELAY-3:0], phase_clear};
      if (arrival) begin
        frame_live <= !lock_clear && !phase_recent;
      end else if (frame_kill || phase_clear) begin
        frame_live <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push && tail[i]) begin
        entry_live[i] <= push_live;
      end else if (frame_kill || phase_clear) begin
        entry_live[i] <= 1'b0;
      end
    end
    sram_live <= pop && |(entry_live & head) && !frame_kill && !phase_clear;
  end

  always_comb begin
    slot_pending = push && push_live && frame_slot == read_slot;
    slot_pending = slot_pending || (sram_live && sram_address[SRAM_ADDR_BITS-1:3] == read_slot);
    for (int i = 0; i < ENTRIES; i++) begin
      slot_pending = slot_pending || (entry_busy[i] && entry_live[i] && entry_address[i][SRAM_ADDR_BITS-1:3] == read_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      read_write_conflict : assert (!(rel_read && slot_pending));
      failed_with_last_word : assert (!frame_failed || (push && word_index == 3'(WORDS_PER_FRAME - 1)));
      write_stage_overflow : assert (!(push && |(entry_busy & tail) && !pop));
    end
  end

  // gate windows: an entry opens for the word that fills it, the write data for an SRAM
  // write, and the read data two and three cycles after a release read; each gated
  // clock above rises only after its enable, so a gate tied open fails there
  always_ff @(posedge clk) begin
    if (!reset && !$past(reset)) begin
      entry_gate_window : assert (($past(entry_load) & ~entry_busy) == '0);
      wdata_gate_window : assert (!$past(wdata_load) || sram_write);
      read_gate_window : assert (!read_load || $past(rel_read, 2) || $past(rel_read, 3));
    end
  end

endmodule
