// ============================================================================
// tb_fourstate.sv : four-state run of the whole device in Icarus
// ============================================================================

`timescale 1ns/1fs

module tb_fourstate;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // STIMULUS_DIR holds the files of scripts/fourstate_stimulus.py, VALUES is
  // the value list written for scripts/check_four_state.py.
  localparam int LANE_BYTES = 36864;
  localparam int MAX_WORDS  = 4096;

  string     stimulus_dir;
  string     values_path;
  realtime   traffic_ns;
  realtime   reset_limit_ns;
  integer    values;

  initial begin
    if (!$value$plusargs("STIMULUS_DIR=%s", stimulus_dir)) stimulus_dir = "build/fourstate";
    if (!$value$plusargs("VALUES=%s", values_path))        values_path  = "build/fourstate/values.txt";
    if (!$value$plusargs("TRAFFIC_NS=%f", traffic_ns))     traffic_ns   = 20000.0;
    if (!$value$plusargs("RESET_LIMIT_NS=%f", reset_limit_ns)) reset_limit_ns = 20000.0;
  end

  // ==========================================================================
  // Device
  // ==========================================================================
  logic        ref_clk_25 = 1'b0;
  logic [3:0]  grp_clk_p  = '0;
  logic [31:0] grp_data_p = '0;
  logic        usb_clk    = 1'b0;
  wire  [15:0] usb_data;
  wire  [1:0]  usb_be;
  logic        usb_rxf_n  = 1'b1;
  logic        usb_txe_n  = 1'b0;
  logic        usb_rd_n;
  logic        usb_wr_n;
  logic        usb_oe_n;
  logic        usb_wakeup_n;
  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [3:0]  sdram_dqm;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  wire  [31:0] sdram_dq;
  logic [3:0]  tts;
  logic        trig_in    = 1'b0;
  logic        resync_in  = 1'b0;

  manresa_top dut (
    .ref_clk_25, .grp_clk_p, .grp_data_p,
    .usb_clk, .usb_data, .usb_be, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_wakeup_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_dqm, .sdram_ba, .sdram_a, .sdram_dq,
    .tts, .trig_in, .resync_in
  );

  // ==========================================================================
  // Board clocks
  // ==========================================================================
  always #20.0 ref_clk_25 = !ref_clk_25;

  initial begin
    #3.3;
    forever #5.0 usb_clk = !usb_clk;
  end

  // ==========================================================================
  // Lane groups
  // ==========================================================================
  // Slot k of a group carries bits 2k and 2k+1 of each of its lanes. Data change
  // at the slot start, and the forwarded clock changes mid-slot, rising in the
  // even slots.
  logic [7:0] lane_bits [0:16*LANE_BYTES-1];
  realtime    group_ui    [4];
  realtime    group_phase [4];

  initial begin
    integer file;
    integer ui_fs;
    integer phase_fs;
    $readmemh({stimulus_dir, "/lane_bits.hex"}, lane_bits);
    file = $fopen({stimulus_dir, "/groups.txt"}, "r");
    if (file == 0) $fatal(1, "tb_fourstate: no groups.txt in %s", stimulus_dir);
    for (int g = 0; g < 4; g++) begin
      if ($fscanf(file, "%d %d\n", ui_fs, phase_fs) != 2) $fatal(1, "tb_fourstate: groups.txt unreadable");
      group_ui[g]    = ui_fs * 1.0e-6;
      group_phase[g] = phase_fs * 1.0e-6;
    end
    $fclose(file);
  end

  function automatic logic [7:0] slot_pins(int group, int slot);
    logic [7:0] pins;
    logic [7:0] bits;
    int index;
    index = slot / 4;
    if (index >= LANE_BYTES) $fatal(1, "tb_fourstate: lane bits used up at slot %0d", slot);
    for (int lane = 0; lane < 4; lane++) begin
      bits = lane_bits[(4 * group + lane) * LANE_BYTES + index];
      pins[2*lane +: 2] = bits[2 * (slot % 4) +: 2];
    end
    return pins;
  endfunction

  for (genvar g = 0; g < 4; g++) begin : g_group
    initial begin
      int      slot;
      realtime start;
      #0.001;
      slot = 0;
      forever begin
        start = group_phase[g] + slot * group_ui[g];
        if (start > $realtime) #(start - $realtime);
        grp_data_p[8*g +: 8] = slot_pins(g, slot);
        #(group_ui[g] / 2.0);
        grp_clk_p[g] = slot % 2 == 0;
        slot = slot + 1;
      end
    end
  end

  // ==========================================================================
  // Host bridge
  // ==========================================================================
  // The host's words wait in the bridge from the start, except that a timed
  // step of the host program is held back until its time. The bridge drives
  // the bus while the device holds usb_oe_n low and takes every device word.
  logic [15:0] host_words [0:MAX_WORDS-1];
  integer      host_count;
  integer      hold_index [0:63];
  realtime     hold_until [0:63];
  integer      holds = 0;
  integer      host_index = 0;
  integer      device_words = 0;
  logic        bridge_drive = 1'b0;

  initial begin
    integer file;
    integer index;
    integer time_ns;
    file = $fopen({stimulus_dir, "/host_count.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d", host_count) != 1 || host_count > MAX_WORDS)
      $fatal(1, "tb_fourstate: host_count.txt unreadable");
    $fclose(file);
    $readmemh({stimulus_dir, "/host_words.hex"}, host_words, 0, host_count - 1);
    file = $fopen({stimulus_dir, "/host_times.txt"}, "r");
    if (file == 0) $fatal(1, "tb_fourstate: no host_times.txt in %s", stimulus_dir);
    while (holds < 64 && $fscanf(file, "%d %d\n", index, time_ns) == 2) begin
      hold_index[holds] = index;
      hold_until[holds] = time_ns;
      holds = holds + 1;
    end
    $fclose(file);
  end

  function automatic logic held(integer index);
    for (int k = 0; k < holds; k++)
      if (hold_index[k] == index && $realtime < hold_until[k]) return 1'b1;
    return 1'b0;
  endfunction

  assign usb_data = bridge_drive ? host_words[host_index] : 16'hzzzz;
  assign usb_be   = bridge_drive ? 2'b11 : 2'bzz;

  always @(posedge usb_clk) begin
    if (usb_oe_n === 1'b0 && usb_rd_n === 1'b0 && usb_rxf_n === 1'b0) host_index <= host_index + 1;
    if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0) device_words <= device_words + 1;
  end

  always @(negedge usb_clk) begin
    bridge_drive <= usb_oe_n === 1'b0;
    usb_rxf_n    <= host_index >= host_count || held(host_index);
  end

  // ==========================================================================
  // SDRAM
  // ==========================================================================
  // Bursts of eight at CAS latency 3. Rows are not kept apart, so only the
  // bank and column select a word; read data are driven 1 ns after the edge.
  logic [31:0] sdram_memory [0:4095];
  logic [15:0] read_due;
  logic [11:0] read_address [16];
  logic [15:0] write_due;
  logic [11:0] write_address [16];
  logic [3:0]  sdram_edge = '0;
  logic        dq_drive = 1'b0;
  logic [31:0] dq_value;
  integer      sdram_reads = 0;
  integer      sdram_writes = 0;

  initial
    for (int i = 0; i < 4096; i++) sdram_memory[i] = '0;

  initial begin
    read_due  = '0;
    write_due = '0;
  end

  assign sdram_dq = dq_drive ? dq_value : 32'hzzzz_zzzz;

  always @(posedge sdram_clk) begin
    logic [3:0] command;
    command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    if (write_due[sdram_edge]) begin
      if (sdram_dqm == 4'b0000) sdram_memory[write_address[sdram_edge]] = sdram_dq;
      write_due[sdram_edge] = 1'b0;
    end
    if (sdram_cke === 1'b1 && command == 4'b0101) sdram_reads = sdram_reads + 1;
    if (sdram_cke === 1'b1 && command == 4'b0100) sdram_writes = sdram_writes + 1;
    if (sdram_cke === 1'b1 && command == 4'b0101)
      for (int i = 0; i < 8; i++) begin
        read_due[4'(sdram_edge + 2 + i)]     = 1'b1;
        read_address[4'(sdram_edge + 2 + i)] = {sdram_ba, sdram_a[9:3], 3'(sdram_a[2:0] + i)};
      end
    if (sdram_cke === 1'b1 && command == 4'b0100) begin
      if (sdram_dqm == 4'b0000) sdram_memory[{sdram_ba, sdram_a[9:0]}] = sdram_dq;
      for (int i = 1; i < 8; i++) begin
        write_due[4'(sdram_edge + i)]     = 1'b1;
        write_address[4'(sdram_edge + i)] = {sdram_ba, sdram_a[9:3], 3'(sdram_a[2:0] + i)};
      end
    end
    dq_drive <= #1.0 read_due[sdram_edge];
    dq_value <= #1.0 sdram_memory[read_address[sdram_edge]];
    read_due[sdram_edge] = 1'b0;
    sdram_edge = sdram_edge + 4'd1;
  end

  // ==========================================================================
  // Value list
  // ==========================================================================
  // Every control output and both bus enables, written once when the last
  // domain reset ends and then at every change, until the traffic time is over.
  logic watching = 1'b0;

  `define WATCH(NAME, SIGNAL) \
    always @(SIGNAL) if (watching) $fdisplay(values, "%0.3f %s %b", $realtime, NAME, SIGNAL);

  `WATCH("usb_rd_n",          usb_rd_n)
  `WATCH("usb_wr_n",          usb_wr_n)
  `WATCH("usb_oe_n",          usb_oe_n)
  `WATCH("usb_wakeup_n",      usb_wakeup_n)
  `WATCH("usb_data_oe",       dut.u_usb_data.drive_q)
  `WATCH("sdram_clk",         sdram_clk)
  `WATCH("sdram_cke",         sdram_cke)
  `WATCH("sdram_cs_n",        sdram_cs_n)
  `WATCH("sdram_ras_n",       sdram_ras_n)
  `WATCH("sdram_cas_n",       sdram_cas_n)
  `WATCH("sdram_we_n",        sdram_we_n)
  `WATCH("sdram_dqm",         sdram_dqm)
  `WATCH("sdram_ba",          sdram_ba)
  `WATCH("sdram_a",           sdram_a)
  `WATCH("sdram_dq_oe",       dut.u_sdram_dq.drive_q)
  `WATCH("tts",               tts)

  task automatic dump_all;
    $fdisplay(values, "%0.3f usb_rd_n %b", $realtime, usb_rd_n);
    $fdisplay(values, "%0.3f usb_wr_n %b", $realtime, usb_wr_n);
    $fdisplay(values, "%0.3f usb_oe_n %b", $realtime, usb_oe_n);
    $fdisplay(values, "%0.3f usb_wakeup_n %b", $realtime, usb_wakeup_n);
    $fdisplay(values, "%0.3f usb_data_oe %b", $realtime, dut.u_usb_data.drive_q);
    $fdisplay(values, "%0.3f sdram_clk %b", $realtime, sdram_clk);
    $fdisplay(values, "%0.3f sdram_cke %b", $realtime, sdram_cke);
    $fdisplay(values, "%0.3f sdram_cs_n %b", $realtime, sdram_cs_n);
    $fdisplay(values, "%0.3f sdram_ras_n %b", $realtime, sdram_ras_n);
    $fdisplay(values, "%0.3f sdram_cas_n %b", $realtime, sdram_cas_n);
    $fdisplay(values, "%0.3f sdram_we_n %b", $realtime, sdram_we_n);
    $fdisplay(values, "%0.3f sdram_dqm %b", $realtime, sdram_dqm);
    $fdisplay(values, "%0.3f sdram_ba %b", $realtime, sdram_ba);
    $fdisplay(values, "%0.3f sdram_a %b", $realtime, sdram_a);
    $fdisplay(values, "%0.3f sdram_dq_oe %b", $realtime, dut.u_sdram_dq.drive_q);
    $fdisplay(values, "%0.3f tts %b", $realtime, tts);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    realtime reset_end;
    values = $fopen(values_path, "w");
    if (values == 0) $fatal(1, "tb_fourstate: cannot write %s", values_path);
    #0.5;
    $fdisplay(values, "# four-state run, control outputs after the last domain reset");

    fork
      wait (dut.u_core.core_rst_n === 1'b1 && dut.u_core.host_rst_n === 1'b1 &&
            dut.u_core.sdram_rst_n === 1'b1 && dut.u_core.u_lane_path.group_rst_n === 4'hF);
      #(reset_limit_ns);
    join_any
    disable fork;
    if (!(dut.u_core.core_rst_n === 1'b1 && dut.u_core.host_rst_n === 1'b1 &&
          dut.u_core.sdram_rst_n === 1'b1 && dut.u_core.u_lane_path.group_rst_n === 4'hF)) begin
      $fdisplay(values, "%0.3f timeout domain resets still asserted", $realtime);
      $fclose(values);
      $display("tb_fourstate: domain resets still asserted at %0.3f ns", $realtime);
      $finish;
    end

    reset_end = $realtime;
    $fdisplay(values, "%0.3f reset_end", reset_end);
    dump_all();
    watching = 1'b1;
    #(traffic_ns);
    watching = 1'b0;
    $fdisplay(values, "%0.3f end host_words %0d of %0d device_words %0d sdram_writes %0d sdram_reads %0d",
              $realtime, host_index, host_count, device_words, sdram_writes, sdram_reads);
    $fclose(values);
    $display("tb_fourstate: reset ended at %0.3f ns, ran to %0.3f ns, %0d of %0d host words taken, %0d device words, %0d SDRAM write and %0d read bursts",
             reset_end, $realtime, host_index, host_count, device_words, sdram_writes, sdram_reads);
    $finish;
  end

endmodule
