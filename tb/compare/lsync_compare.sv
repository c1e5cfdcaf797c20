// Comparison of two releases of the RTL in one simulation. This module takes
// the name and the ports of the real top, so that the locked testbench drives
// it unchanged. It holds the reference release (modules prefixed r14_) and the
// new release (modules prefixed r15_), which scripts/compare_rtl.py prepares
// from git and from the working tree, feeds both the same inputs and compares,
// at both edges of both clocks, every output of the top and every port, inputs
// and outputs, of each of the six link_group instances, in four states (X and
// Z count). The first difference ends the run with a COMPARE FAIL line; the
// end of the run prints the COMPARE END line with the counts.
//
// Values are taken as they stood before each clock edge and one picosecond
// after it ($sampled, the values settled at the end of the time step before),
// so no ordering of processes inside a time step can show a difference that
// the registers would not see. The inputs of the compared pair pass through one
// nonblocking assignment, so that an input the testbench changes in the time
// step of a clock edge reaches both copies on the same side of that edge.
//
// Stimulus beyond the testbench's own, from plusargs, for the compared pair
// only (both copies alike):
//   +cmp_sweep=FIRST:LAST        core resets whose entry falls FIRST to LAST
//                                edges after a window's start edge, one after
//                                another, each held until the offset is met
//   +cmp_sweep_from=EDGE         first core edge of the sweep
//   +cmp_sweep_low=CYCLES        core cycles with core_rst_n low (170)
//   +cmp_sweep_settle=EDGES      edges after each reset exit (432)
//   +cmp_sweep_data=EDGES        edges to wait after that for a window
//                                released with an unflagged link (1440)
//   +cmp_reset_N=KIND:EDGE:LEN   N = 1 to 16; KIND core, ring or both; from the
//                                first core negedge at EDGE, core_rst_n low for
//                                LEN core cycles, ring_rst_n for LEN ring
//                                cycles, both for LEN core cycles
//   +cmp_release=V,V,...         RELEASE_CYCLE values written over the ring in
//                                turn, each held for +cmp_release_hold edges
//   +cmp_release_from=EDGE       first core edge of the release writes
//   +cmp_release_hold=EDGES      edges each value stands (1080)
// With any of them the top's ports are driven by a third copy of the new
// release that sees the testbench's inputs unchanged, so that the testbench
// runs its test to the end while the pair takes the extra stimulus.
module lsync_top
  import r14_lsync_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       ring_clk,
  input  logic                       core_rst_n,
  input  logic                       ring_rst_n,
  input  logic [LINKS*RAW_BITS-1:0]  lnk_data,
  input  logic [LINKS-1:0]           lnk_valid,
  input  logic                       orb_reset,
  output logic [LINKS*WORD_BITS-1:0] out_data,
  output logic [LINKS-1:0]           out_flag,
  output logic [BUNCH_BITS-1:0]      out_bunch,
  output logic                       out_valid,
  input  logic [RING_BITS-1:0]       ring_in_data,
  input  logic                       ring_in_frame,
  output logic [RING_BITS-1:0]       ring_out_data,
  output logic                       ring_out_frame,
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int COMPARED_GROUPS = 6;
  localparam int WIDEST = 4096;
  localparam int MAX_RESETS = 16;

  // ------------------------------------------------------------------ options

  bit sweep_on = 0;
  int sweep_first = 0;
  int sweep_last = -1;
  int sweep_from = 0;
  int sweep_low = 170;
  int sweep_settle = 432;
  int sweep_data = 1440;
  bit resets_on = 0;
  bit release_on = 0;
  int release_values[$];
  int release_from = 0;
  int release_hold = 1080;
  bit feed_on = 0;

  // --------------------------------------------------------- inputs of the pair

  logic                       inject_core = 1'b0;
  logic                       inject_ring = 1'b0;
  logic                       inject_packet = 1'b0;
  logic [RING_BITS-1:0]       inject_byte = '0;

  logic                       pair_core_rst_n;
  logic                       pair_ring_rst_n;
  logic [LINKS*RAW_BITS-1:0]  pair_lnk_data;
  logic [LINKS-1:0]           pair_lnk_valid;
  logic                       pair_orb_reset;
  logic [RING_BITS-1:0]       pair_ring_in_data;
  logic                       pair_ring_in_frame;
  logic                       pair_scan_en;
  logic [TOP_SCAN_CHAINS-1:0] pair_scan_in;

  // each block runs once at the start and then on every change of its inputs
  always begin
    pair_core_rst_n <= core_rst_n & !inject_core;
    @(core_rst_n or inject_core);
  end

  always begin
    pair_ring_rst_n <= ring_rst_n & !inject_ring;
    @(ring_rst_n or inject_ring);
  end

  always begin
    pair_lnk_data <= lnk_data;
    pair_lnk_valid <= lnk_valid;
    pair_orb_reset <= orb_reset;
    @(lnk_data or lnk_valid or orb_reset);
  end

  always begin
    pair_ring_in_data <= inject_packet ? inject_byte : ring_in_data;
    pair_ring_in_frame <= inject_packet ? 1'b1 : ring_in_frame;
    @(ring_in_data or ring_in_frame or inject_packet or inject_byte);
  end

  always begin
    pair_scan_en <= scan_en;
    pair_scan_in <= scan_in;
    @(scan_en or scan_in);
  end

  // ------------------------------------------------------------------- copies

  logic [LINKS*WORD_BITS-1:0] r14_out_data;
  logic [LINKS-1:0]           r14_out_flag;
  logic [BUNCH_BITS-1:0]      r14_out_bunch;
  logic                       r14_out_valid;
  logic [RING_BITS-1:0]       r14_ring_out_data;
  logic                       r14_ring_out_frame;
  logic [TOP_SCAN_CHAINS-1:0] r14_scan_out;

  logic [LINKS*WORD_BITS-1:0] r15_out_data;
  logic [LINKS-1:0]           r15_out_flag;
  logic [BUNCH_BITS-1:0]      r15_out_bunch;
  logic                       r15_out_valid;
  logic [RING_BITS-1:0]       r15_ring_out_data;
  logic                       r15_ring_out_frame;
  logic [TOP_SCAN_CHAINS-1:0] r15_scan_out;

  r14_lsync_top u_r14 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (pair_core_rst_n),
    .ring_rst_n     (pair_ring_rst_n),
    .lnk_data       (pair_lnk_data),
    .lnk_valid      (pair_lnk_valid),
    .orb_reset      (pair_orb_reset),
    .out_data       (r14_out_data),
    .out_flag       (r14_out_flag),
    .out_bunch      (r14_out_bunch),
    .out_valid      (r14_out_valid),
    .ring_in_data   (pair_ring_in_data),
    .ring_in_frame  (pair_ring_in_frame),
    .ring_out_data  (r14_ring_out_data),
    .ring_out_frame (r14_ring_out_frame),
    .scan_en        (pair_scan_en),
    .scan_in        (pair_scan_in),
    .scan_out       (r14_scan_out)
  );

  r15_lsync_top u_r15 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (pair_core_rst_n),
    .ring_rst_n     (pair_ring_rst_n),
    .lnk_data       (pair_lnk_data),
    .lnk_valid      (pair_lnk_valid),
    .orb_reset      (pair_orb_reset),
    .out_data       (r15_out_data),
    .out_flag       (r15_out_flag),
    .out_bunch      (r15_out_bunch),
    .out_valid      (r15_out_valid),
    .ring_in_data   (pair_ring_in_data),
    .ring_in_frame  (pair_ring_in_frame),
    .ring_out_data  (r15_ring_out_data),
    .ring_out_frame (r15_ring_out_frame),
    .scan_en        (pair_scan_en),
    .scan_in        (pair_scan_in),
    .scan_out       (r15_scan_out)
  );

  // the copy that feeds the testbench while the pair takes extra stimulus; its
  // clocks stay low otherwise, so that it costs nothing
  logic                       feed_core_clk;
  logic                       feed_ring_clk;
  logic [LINKS*WORD_BITS-1:0] feed_out_data;
  logic [LINKS-1:0]           feed_out_flag;
  logic [BUNCH_BITS-1:0]      feed_out_bunch;
  logic                       feed_out_valid;
  logic [RING_BITS-1:0]       feed_ring_out_data;
  logic                       feed_ring_out_frame;
  logic [TOP_SCAN_CHAINS-1:0] feed_scan_out;

  assign feed_core_clk = core_clk & feed_on;
  assign feed_ring_clk = ring_clk & feed_on;

  r15_lsync_top u_feed (
    .core_clk       (feed_core_clk),
    .ring_clk       (feed_ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .lnk_data       (lnk_data),
    .lnk_valid      (lnk_valid),
    .orb_reset      (orb_reset),
    .out_data       (feed_out_data),
    .out_flag       (feed_out_flag),
    .out_bunch      (feed_out_bunch),
    .out_valid      (feed_out_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (feed_ring_out_data),
    .ring_out_frame (feed_ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (feed_scan_out)
  );

  assign out_data = feed_on ? feed_out_data : r15_out_data;
  assign out_flag = feed_on ? feed_out_flag : r15_out_flag;
  assign out_bunch = feed_on ? feed_out_bunch : r15_out_bunch;
  assign out_valid = feed_on ? feed_out_valid : r15_out_valid;
  assign ring_out_data = feed_on ? feed_ring_out_data : r15_ring_out_data;
  assign ring_out_frame = feed_on ? feed_ring_out_frame : r15_ring_out_frame;
  assign scan_out = feed_on ? feed_scan_out : r15_scan_out;

  // --------------------------------------------------------------- comparison

  int core_edges = 0;
  int ring_edges = 0;
  longint samples = 0;
  int differences = 0;

  // lowest bit at which two values differ in four states, or -1
  function automatic int first_bit(logic [WIDEST-1:0] a, logic [WIDEST-1:0] b);
    for (int i = 0; i < WIDEST; i++) if (a[i] !== b[i]) return i;
    return -1;
  endfunction

  // reports the first difference and ends the run; for a port wider than 64
  // bits the 64-bit word that holds the first differing bit comes first
  function automatic void difference(string where, string port, string clock_event, int width,
                                     logic [WIDEST-1:0] old_value, logic [WIDEST-1:0] new_value,
                                     string old_text, string new_text);
    int bit_index;
    int low;
    int high;
    logic [63:0] old_word;
    logic [63:0] new_word;
    differences++;
    if (differences > 1) return;
    bit_index = first_bit(old_value, new_value);
    low = bit_index < 0 ? 0 : bit_index / 64 * 64;
    high = low + 63 < width ? low + 63 : width - 1;
    old_word = 64'(old_value >> low);
    new_word = 64'(new_value >> low);
    for (int i = high - low + 1; i < 64; i++) begin
      old_word[i] = 1'b0;
      new_word[i] = 1'b0;
    end
    $display("COMPARE FAIL %s port %s at %0d ps, core edge %0d, ring edge %0d (%s): first differing bit %0d of %0d, bits %0d:%0d 1.4 %h 1.5 %h",
             where, port, $time, core_edges, ring_edges, clock_event, bit_index, width, high, low, old_word, new_word);
    $display("COMPARE VALUES %s port %s: 1.4 %0d'h%s, 1.5 %0d'h%s", where, port, width, old_text, width, new_text);
    $finish;
  endfunction

  // a top output: both copies' nets in the wrapper
`define COMPARE_TOP(port) \
  if ($sampled(r14_``port) !== $sampled(r15_``port)) \
    difference("lsync_top", `"port`", clock_event, $bits(r14_``port), \
               WIDEST'($sampled(r14_``port)), WIDEST'($sampled(r15_``port)), \
               $sformatf("%h", $sampled(r14_``port)), $sformatf("%h", $sampled(r15_``port)));

  // a port of partition g: the instances' own port nets
`define COMPARE_GROUP(g, port) \
  if ($sampled(u_r14.g_group[g].u_group.port) !== $sampled(u_r15.g_group[g].u_group.port)) \
    difference(`"link_group g_group[g].u_group (partition g)`", `"port`", clock_event, \
               $bits(u_r14.g_group[g].u_group.port), \
               WIDEST'($sampled(u_r14.g_group[g].u_group.port)), WIDEST'($sampled(u_r15.g_group[g].u_group.port)), \
               $sformatf("%h", $sampled(u_r14.g_group[g].u_group.port)), \
               $sformatf("%h", $sampled(u_r15.g_group[g].u_group.port)));

  // every port of link_group, in the order of its declaration
`define COMPARE_GROUP_PORTS(g) \
  `COMPARE_GROUP(g, core_clk) \
  `COMPARE_GROUP(g, ring_clk) \
  `COMPARE_GROUP(g, core_reset) \
  `COMPARE_GROUP(g, core_busy) \
  `COMPARE_GROUP(g, ring_reset) \
  `COMPARE_GROUP(g, lnk_data) \
  `COMPARE_GROUP(g, lnk_valid) \
  `COMPARE_GROUP(g, bx_cycle) \
  `COMPARE_GROUP(g, bx_bunch) \
  `COMPARE_GROUP(g, bx_seq) \
  `COMPARE_GROUP(g, bx_clear) \
  `COMPARE_GROUP(g, rel_read) \
  `COMPARE_GROUP(g, rel_clear) \
  `COMPARE_GROUP(g, rel_addr) \
  `COMPARE_GROUP(g, msk_link) \
  `COMPARE_GROUP(g, rd_data) \
  `COMPARE_GROUP(g, rd_flag) \
  `COMPARE_GROUP(g, err_code) \
  `COMPARE_GROUP(g, err_crc) \
  `COMPARE_GROUP(g, err_bunch) \
  `COMPARE_GROUP(g, sts_lock) \
  `COMPARE_GROUP(g, ring_in_data) \
  `COMPARE_GROUP(g, ring_in_frame) \
  `COMPARE_GROUP(g, ring_out_data) \
  `COMPARE_GROUP(g, ring_out_frame) \
  `COMPARE_GROUP(g, scan_en) \
  `COMPARE_GROUP(g, scan_in) \
  `COMPARE_GROUP(g, scan_out)

  function automatic void compare_all(string clock_event);
    samples++;
    `COMPARE_TOP(out_data)
    `COMPARE_TOP(out_flag)
    `COMPARE_TOP(out_bunch)
    `COMPARE_TOP(out_valid)
    `COMPARE_TOP(ring_out_data)
    `COMPARE_TOP(ring_out_frame)
    `COMPARE_TOP(scan_out)
    `COMPARE_GROUP_PORTS(0)
    `COMPARE_GROUP_PORTS(1)
    `COMPARE_GROUP_PORTS(2)
    `COMPARE_GROUP_PORTS(3)
    `COMPARE_GROUP_PORTS(4)
    `COMPARE_GROUP_PORTS(5)
  endfunction

  // states of the reference copy, taken at each core edge for the stimulus
  int last_window_edge = -1;
  int ring_framed = 0;
  bit out_valid_now = 0;
  int released_windows = 0;
  int released_unflagged = 0;
  int window_count = 0;
  bit core_reset_now = 0;
  int reset_entry_edge = -1;
  int reset_exit_edge = -1;
  event core_sampled;

  always @(posedge core_clk) begin
    core_edges++;
    compare_all("before core_clk rise");
    if ($sampled(u_r14.out_valid) === 1'b1 && !out_valid_now) begin
      released_unflagged = LINKS - $countones($sampled(u_r14.out_flag));
      released_windows++;
    end
    out_valid_now = $sampled(u_r14.out_valid) === 1'b1;
    if ($sampled(u_r14.window_start) === 1'b1) begin
      last_window_edge = core_edges;
      window_count++;
    end
    if ($sampled(u_r14.core_reset) === 1'b1 && !core_reset_now) reset_entry_edge = core_edges;
    if ($sampled(u_r14.core_reset) !== 1'b1 && core_reset_now) reset_exit_edge = core_edges;
    core_reset_now = $sampled(u_r14.core_reset) === 1'b1;
    -> core_sampled;
  end

  always @(negedge core_clk) compare_all("before core_clk fall");

  always @(posedge ring_clk) begin
    ring_edges++;
    if ($sampled(pair_ring_in_frame) === 1'b1) ring_framed++;
    compare_all("before ring_clk rise");
  end

  always @(negedge ring_clk) compare_all("before ring_clk fall");

  // and one picosecond after each edge, so that a difference that an edge
  // makes is reported before the testbench looks at the ports and may end the
  // run on its own check
  always @(posedge core_clk) #1 compare_all("after core_clk rise");
  always @(negedge core_clk) #1 compare_all("after core_clk fall");
  always @(posedge ring_clk) #1 compare_all("after ring_clk rise");
  always @(negedge ring_clk) #1 compare_all("after ring_clk fall");

  final begin
    $display("COMPARE END core edges %0d ring edges %0d samples %0d ports %0d differences %0d", core_edges,
             ring_edges, samples, 7 + 28 * COMPARED_GROUPS, differences);
  end

  // ------------------------------------------------------ stimulus of the pair

  task automatic wait_core_edge(int edge_index);
    while (core_edges < edge_index) @(core_sampled);
  endtask

  // core resets whose entry into the core domain falls at each offset from a
  // window's start edge, both taken on the reference copy: u_r14.window_start
  // before edge m starts the window at m, and u_r14.core_reset before edge r
  // resets the core registers at r; offset = r - m. The fall of core_rst_n is
  // placed from the window before and the entry latency of the last reset, and
  // a reset whose offset missed (a change of phase or release cycle, or the
  // first guess of the latency) is repeated.
  task automatic sweep();
    int latency;
    latency = 2 + (CORE_RESET_WARN_CYCLES - 2) + 2;
    wait_core_edge(sweep_from);
    for (int k = sweep_first; k <= sweep_last; k++) begin
      bit hit;
      hit = 0;
      for (int attempt = 1; attempt <= 4 && !hit; attempt++) begin
        int target;
        int fall_edge;
        int entry;
        int window;
        int offset;
        int windows_before;
        int unflagged;
        // a window of the copy out of reset, two windows after the last exit
        // and after a window released with data, if one comes within
        // +cmp_sweep_data edges
        windows_before = window_count;
        while (window_count < windows_before + 2 || core_reset_now) @(core_sampled);
        windows_before = released_windows;
        for (int wait_edges = 0; wait_edges < sweep_data; wait_edges++) begin
          if (released_windows > windows_before && released_unflagged > 0 && !core_reset_now) break;
          @(core_sampled);
        end
        windows_before = window_count;
        while (window_count == windows_before || core_reset_now) @(core_sampled);
        target = last_window_edge + k;
        while (target - latency <= core_edges + 1) target += CYCLES_PER_BX;
        // core_rst_n falls at the negedge before edge target - latency
        wait_core_edge(target - latency - 1);
        @(negedge core_clk);
        inject_core = 1'b1;
        fall_edge = core_edges + 1;
        while (!core_reset_now) @(core_sampled);
        entry = reset_entry_edge;
        window = last_window_edge;
        unflagged = released_unflagged;
        offset = entry - window;
        latency = entry - fall_edge;
        hit = (offset == k);
        wait_core_edge(fall_edge + sweep_low - 1);
        @(negedge core_clk);
        inject_core = 1'b0;
        while (core_reset_now) @(core_sampled);
        $display("COMPARE SWEEP offset %0d %s: core_rst_n low from edge %0d for %0d cycles, entry at edge %0d, window start at edge %0d, exit at edge %0d, attempt %0d, unflagged links in the last window released before %0d",
                 k, hit ? "hit" : "missed", fall_edge, sweep_low, entry, window, reset_exit_edge, attempt, unflagged);
        wait_core_edge(reset_exit_edge + sweep_settle);
      end
    end
    $display("COMPARE SWEEP done");
  endtask

  // resets from +cmp_reset_N, in the order given
  task automatic resets();
    for (int n = 1; n <= MAX_RESETS; n++) begin
      string text;
      string kind;
      int at;
      int length;
      int colon;
      int framed;
      if (!$value$plusargs($sformatf("cmp_reset_%0d=%%s", n), text)) continue;
      colon = -1;
      for (int i = 0; i < text.len(); i++) if (text[i] == ":" && colon < 0) colon = i;
      if (colon < 0 || $sscanf(text.substr(colon + 1, text.len() - 1), "%d:%d", at, length) != 2) begin
        $display("COMPARE FAIL stimulus: +cmp_reset_%0d=%s is not KIND:EDGE:LENGTH", n, text);
        differences++;
        $finish;
      end
      kind = text.substr(0, colon - 1);
      if (kind != "core" && kind != "ring" && kind != "both") begin
        $display("COMPARE FAIL stimulus: +cmp_reset_%0d has kind %s, not core, ring or both", n, kind);
        differences++;
        $finish;
      end
      wait_core_edge(at);
      @(negedge core_clk);
      if (kind == "ring" || kind == "both") inject_ring = 1'b1;
      if (kind == "core" || kind == "both") inject_core = 1'b1;
      $display("COMPARE RESET %0d %s from core edge %0d ring edge %0d", n, kind, core_edges, ring_edges);
      framed = ring_framed;
      if (kind == "ring") begin
        repeat (length + 1) @(posedge ring_clk);
        @(negedge ring_clk);
        inject_ring = 1'b0;
      end else begin
        wait_core_edge(core_edges + length);
        @(negedge core_clk);
        inject_core = 1'b0;
        inject_ring = 1'b0;
      end
      $display("COMPARE RESET %0d %s ends at core edge %0d ring edge %0d, ring bytes sent meanwhile %0d", n, kind,
               core_edges, ring_edges, ring_framed - framed);
    end
  endtask

  // one write of RELEASE_CYCLE, a packet to the top node (hop 0) sent while
  // the testbench's ring input has been idle for eight ring cycles; the
  // reference copy's register must take the value, or the packet is sent again
  task automatic release_cycle_write(int value, output int write_edge);
    write_edge = -1;
    for (int attempt = 1; attempt <= 8 && write_edge < 0; attempt++) begin
      int quiet;
      int sent_edge;
      bit collided;
      logic [7:0] bytes [5];
      quiet = 0;
      while (quiet < 8) begin
        @(negedge ring_clk);
        quiet = ring_in_frame === 1'b0 ? quiet + 1 : 0;
      end
      bytes = '{8'h00, 8'h01, 8'h00, 8'(value), 8'h00};
      collided = 0;
      sent_edge = core_edges;
      for (int i = 0; i < 5; i++) begin
        inject_packet = 1'b1;
        inject_byte = bytes[i];
        @(negedge ring_clk);
        if (ring_in_frame !== 1'b0) collided = 1;
      end
      inject_packet = 1'b0;
      inject_byte = '0;
      // the write lands some 80 core cycles after the first byte
      wait_core_edge(core_edges + 400);
      $display("COMPARE RING write of %0d to RELEASE_CYCLE from core edge %0d, attempt %0d: register %0d%s", value,
               sent_edge, attempt, u_r14.release_cycle, collided ? ", a testbench packet met it" : "");
      if (u_r14.release_cycle === CYCLE_BITS'(value)) write_edge = sent_edge;
    end
  endtask

  // RELEASE_CYCLE values in turn; the windows of the reference copy are
  // counted from the second cycle 0 after the write, when the value is active
  task automatic release_writes();
    wait_core_edge(release_from);
    foreach (release_values[i]) begin
      int write_edge;
      int windows;
      int from;
      release_cycle_write(release_values[i], write_edge);
      if (write_edge < 0) begin
        $display("COMPARE RELEASE_CYCLE %0d not written", release_values[i]);
        continue;
      end
      from = core_edges;
      windows = window_count;
      wait_core_edge(from + release_hold);
      $display("COMPARE RELEASE_CYCLE %0d counted from core edge %0d to %0d, windows %0d", release_values[i], from,
               core_edges, window_count - windows);
    end
    $display("COMPARE RELEASE done");
  endtask

  initial begin
    string text;
    if ($value$plusargs("cmp_sweep=%s", text)) begin
      if ($sscanf(text, "%d:%d", sweep_first, sweep_last) != 2) begin
        $display("COMPARE FAIL stimulus: +cmp_sweep=%s is not FIRST:LAST", text);
        differences++;
        $finish;
      end
      sweep_on = 1;
    end
    void'($value$plusargs("cmp_sweep_from=%d", sweep_from));
    void'($value$plusargs("cmp_sweep_low=%d", sweep_low));
    void'($value$plusargs("cmp_sweep_settle=%d", sweep_settle));
    void'($value$plusargs("cmp_sweep_data=%d", sweep_data));
    for (int n = 1; n <= MAX_RESETS; n++) if ($test$plusargs($sformatf("cmp_reset_%0d=", n))) resets_on = 1;
    if ($value$plusargs("cmp_release=%s", text)) begin
      int start;
      start = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == ",") begin
          int value;
          if ($sscanf(text.substr(start, i - 1), "%d", value) == 1) release_values.push_back(value);
          start = i + 1;
        end
      end
      release_on = release_values.size() > 0;
    end
    void'($value$plusargs("cmp_release_from=%d", release_from));
    void'($value$plusargs("cmp_release_hold=%d", release_hold));
    feed_on = sweep_on || resets_on || release_on;
    $display("COMPARE START ports %0d of lsync_top and %0d of each of %0d link_group instances; %s", 7, 28,
             COMPARED_GROUPS, feed_on ? "extra stimulus on the pair, a third copy feeds the testbench"
                                      : "the new release feeds the testbench");
    if (r14_lsync_pkg::GROUPS != COMPARED_GROUPS || r15_lsync_pkg::GROUPS != COMPARED_GROUPS) begin
      $display("COMPARE FAIL setup: the releases have %0d and %0d partitions, the comparison %0d",
               r14_lsync_pkg::GROUPS, r15_lsync_pkg::GROUPS, COMPARED_GROUPS);
      differences++;
      $finish;
    end
    fork
      if (sweep_on) sweep();
      if (resets_on) resets();
      if (release_on) release_writes();
    join_none
  end

endmodule
