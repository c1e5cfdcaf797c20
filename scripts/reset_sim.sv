`timescale 1ps/1fs

module reset_sim;
  import lsync_pkg::*;

  real core_period = 693.0;
  real ring_period = 10000.0;
  int core_reset_cycles = 160;
  int ring_reset_cycles = 8;
  int reset_pulses = 1;
  int check_cycles = 400;

  logic                       core_clk = 0;
  logic                       ring_clk = 0;
  logic                       core_rst_n = 1;
  logic                       ring_rst_n = 1;
  logic [LINKS*RAW_BITS-1:0]  lnk_data = '0;
  logic [LINKS-1:0]           lnk_valid = '0;
  logic                       orb_reset = 0;
  logic [LINKS*WORD_BITS-1:0] out_data;
  logic [LINKS-1:0]           out_flag;
  logic [BUNCH_BITS-1:0]      out_bunch;
  logic                       out_valid;
  logic [RING_BITS-1:0]       ring_in_data = '0;
  logic                       ring_in_frame = 0;
  logic [RING_BITS-1:0]       ring_out_data;
  logic                       ring_out_frame;
  logic                       scan_en = 0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // traffic idle
  lsync_top dut (.*);

  always #(core_period / 2.0) core_clk = !core_clk;
  always #(ring_period / 2.0) ring_clk = !ring_clk;

  // resets
  // both fall together and each rises on a falling edge of its clock after
  // its count of rising edges; a second pulse, if asked for, follows 64 core
  // cycles after the first has ended
  bit checking = 0;

  initial begin
    void'($value$plusargs("core_period_ps=%f", core_period));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    void'($value$plusargs("reset_pulses=%d", reset_pulses));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $timeformat(-12, 0, " ps", 0);
    $display("RESET_SIM core %0.1f ps low %0d cycles, ring %0.1f ps low %0d cycles, %0d pulses, %0d cycles checked",
             core_period, core_reset_cycles, ring_period, ring_reset_cycles, reset_pulses, check_cycles);

    for (int pulse = 0; pulse < reset_pulses; pulse++) begin
      if (pulse > 0) begin
        repeat (64) @(negedge core_clk);
      end
      core_rst_n = 0;
      ring_rst_n = 0;
      fork
        begin
          repeat (core_reset_cycles) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1;
          $display("RESET_SIM core reset released at %0t", $realtime);
        end
        begin
          repeat (ring_reset_cycles) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n = 1;
          $display("RESET_SIM ring reset released at %0t", $realtime);
        end
      join
    end
    checking = 1;
  end

  // checks
  int unknown = 0;
  int samples = 0;
  int unknown_by_name[string];
  realtime last_unknown[string];

  task automatic sample(string name, logic [1023:0] value, int width);
    samples++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown++;
        unknown_by_name[name]++;
        last_unknown[name] = $realtime;
        if (unknown <= 20) begin
          $display("RESET_SIM UNKNOWN %s[%0d] at %0t", name, bit_index, $realtime);
        end
      end
    end
  endtask

  // partition outputs; a netlist keeps them only at the partitions' ports
`ifdef NETLIST
  wire [LINKS-1:0] rd_flag = {dut.\g_group[5].u_group .rd_flag, dut.\g_group[4].u_group .rd_flag,
    dut.\g_group[3].u_group .rd_flag, dut.\g_group[2].u_group .rd_flag, dut.\g_group[1].u_group .rd_flag,
    dut.\g_group[0].u_group .rd_flag};
  wire [LINKS-1:0] sts_lock = {dut.\g_group[5].u_group .sts_lock, dut.\g_group[4].u_group .sts_lock,
    dut.\g_group[3].u_group .sts_lock, dut.\g_group[2].u_group .sts_lock, dut.\g_group[1].u_group .sts_lock,
    dut.\g_group[0].u_group .sts_lock};
  wire [2*LINKS-1:0] err_code = {dut.\g_group[5].u_group .err_code, dut.\g_group[4].u_group .err_code,
    dut.\g_group[3].u_group .err_code, dut.\g_group[2].u_group .err_code, dut.\g_group[1].u_group .err_code,
    dut.\g_group[0].u_group .err_code};
  wire [LINKS-1:0] err_crc = {dut.\g_group[5].u_group .err_crc, dut.\g_group[4].u_group .err_crc,
    dut.\g_group[3].u_group .err_crc, dut.\g_group[2].u_group .err_crc, dut.\g_group[1].u_group .err_crc,
    dut.\g_group[0].u_group .err_crc};
  wire [LINKS-1:0] err_bunch = {dut.\g_group[5].u_group .err_bunch, dut.\g_group[4].u_group .err_bunch,
    dut.\g_group[3].u_group .err_bunch, dut.\g_group[2].u_group .err_bunch, dut.\g_group[1].u_group .err_bunch,
    dut.\g_group[0].u_group .err_bunch};
`else
  wire [LINKS-1:0]   rd_flag = dut.rd_flag;
  wire [LINKS-1:0]   sts_lock = dut.sts_lock;
  wire [2*LINKS-1:0] err_code = dut.err_code;
  wire [LINKS-1:0]   err_crc = dut.err_crc;
  wire [LINKS-1:0]   err_bunch = dut.err_bunch;
`endif

  always @(negedge core_clk) begin
    if (checking) begin
      sample("out_valid", out_valid, 1);
      sample("out_flag", out_flag, LINKS);
      sample("rd_flag", rd_flag, LINKS);
      sample("sts_lock", sts_lock, LINKS);
      sample("err_code", err_code, 2 * LINKS);
      sample("err_crc", err_crc, LINKS);
      sample("err_bunch", err_bunch, LINKS);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      sample("ring_out_frame", ring_out_frame, 1);
      sample("ring_out_data", ring_out_data, RING_BITS);
    end
  end

  initial begin
    wait (checking);
    repeat (check_cycles) @(negedge core_clk);
    foreach (unknown_by_name[name]) begin
      $display("RESET_SIM SIGNAL %s: %0d unknown bits, the last at %0t", name, unknown_by_name[name],
               last_unknown[name]);
    end
    $display("RESET_SIM SAMPLES %0d", samples);
    $display("RESET_SIM UNKNOWN BITS %0d", unknown);
    $display("RESET_SIM END");
    $finish;
  end

  // watchdog
  initial begin
    #(reset_pulses * ((core_reset_cycles + 80) * core_period + (ring_reset_cycles + 2) * ring_period)
      + (check_cycles + 100) * core_period);
    $display("RESET_SIM TIMEOUT");
    $finish;
  end

endmodule
