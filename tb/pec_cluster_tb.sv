module pec_cluster_tb;

  import pec_pkg::*;
  import pec_tb_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic net_in_valid;
  logic net_in_ready;
  logic [127:0] net_in_data;
  logic net_out_valid;
  logic net_out_ready;
  logic [127:0] net_out_data;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in = '0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  pec_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .net_in_valid(net_in_valid),
    .net_in_ready(net_in_ready),
    .net_in_data(net_in_data),
    .net_out_valid(net_out_valid),
    .net_out_ready(net_out_ready),
    .net_out_data(net_out_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  pec_link_source u_source (
    .clk(clk),
    .ready(net_in_ready),
    .valid(net_in_valid),
    .data(net_in_data)
  );

  pec_link_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .valid(net_out_valid),
    .data(net_out_data),
    .ready(net_out_ready)
  );

  pec_apb_master u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  pec_protocol_checker u_checker (
    .clk(clk),
    .rst_n(rst_n),
    .net_in_ready(net_in_ready),
    .net_out_valid(net_out_valid),
    .net_out_ready(net_out_ready),
    .net_out_data(net_out_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  typedef struct {
    string name;
    bit loaded;
    int unsigned in_beats;
    int unsigned out_beats;
    int unsigned macs;
    bit quiet;
    int unsigned known_commands;
    int unsigned unknown_commands;
    logic [15:0] entries_used [2];
  } case_info_t;

  // run settings
  real clk_period;
  real pclk_period;
  real pclk_offset;
  int unsigned seed;
  string test_name;
  string cases_dir;
  string case_names [$];
  int unsigned gap_percent;
  int unsigned gap_burst;
  int unsigned stall_percent;
  int unsigned stall_burst;
  int unsigned watchdog_cycles;
  int unsigned timeout_us;
  int unsigned random_state;
  bit cmdcnt_carry;
  bit long_kernel;

  // apb bookkeeping
  bit apb_busy = 0;
  bit background_on = 0;
  bit background_active = 0;
  logic [31:0] scratch_value = '0;
  int unsigned compute_resets = 0;
  real compute_release_time = 0.0;
  int unsigned cmdcnt_floor = 0;
  bit background_entry_writes = 0;
  bit background_entry_row = 0;
  logic [3:0] background_entry = '0;
  logic [23:0] background_entry_done = '0;
  logic [23:0] background_entry_pending = '0;
  case_info_t current_case;

  // watchdog
  int unsigned idle_cycles = 0;
  int unsigned clk_cycles = 0;
  int unsigned last_apb_completed = 0;

  // settings
  function automatic void read_settings();
    string list;
    string name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases_dir=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("cases=%s", list))
      list = test_name == "workload" ? "workload" : "";
    name = "";
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        if (name.len() > 0)
          case_names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
    if (name.len() > 0)
      case_names.push_back(name);
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.25;
    random_state = seed_state(seed, 0);
    // a slightly long pclk walks its edges across every clk phase
    if (!$value$plusargs("pclk_period_ns=%f", pclk_period))
      pclk_period = 5.0 + 0.005 * (seed % 5);
    if (!$value$plusargs("gap_pct=%d", gap_percent))
      gap_percent = 10 + next_random(random_state) % 40;
    if (!$value$plusargs("stall_pct=%d", stall_percent))
      stall_percent = 10 + next_random(random_state) % 50;
    gap_burst = 1 + next_random(random_state) % 6;
    stall_burst = 1 + next_random(random_state) % 24;
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = 20000;
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 300;
    // the carry check takes 65,540 commands, so only one run makes it
    cmdcnt_carry = $test$plusargs("cmdcnt_carry");
    // the long kernel plays 65,536 cycles, so only one run plays it
    long_kernel = $test$plusargs("long_kernel");
    pclk_offset = clk_period / 4.0 + (next_random(random_state) % 4) * (clk_period / 2.0);
  endfunction

  // clocks
  task automatic start_clocks();
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_offset);
        forever begin
          pclk = 1'b1;
          #(pclk_period / 2.0);
          pclk = 1'b0;
          #(pclk_period / 2.0);
        end
      end
    join_none
  endtask

  // watchdog
  always @(posedge clk) begin
    clk_cycles++;
    if ((net_in_valid && net_in_ready) || (net_out_valid && net_out_ready) || u_apb.completed != last_apb_completed)
      idle_cycles = 0;
    else
      idle_cycles++;
    last_apb_completed = u_apb.completed;
    if (idle_cycles > watchdog_cycles) begin
      report_error($sformatf("watchdog: no link or apb progress for %0d clk cycles; case %s, inbound %0d of %0d taken, outbound %0d of %0d received, net_in_ready %b net_out_valid %b",
                             watchdog_cycles, current_case.name, u_source.taken, u_source.beat_count,
                             u_sink.received, u_sink.beat_count, net_in_ready, net_out_valid));
      finish_run();
    end
  end

  // timing helpers
  function automatic real distance_to_edge(input real time_ns, input real first_edge, input real period);
    real phase;
    phase = time_ns - first_edge;
    phase = phase - $floor(phase / period) * period;
    return phase < period - phase ? phase : period - phase;
  endfunction

  // waits a random time below one pclk period, then moves on until no clock edge is near;
  // releases keep a wider margin so that the synchronizers take them on a known edge
  task automatic wait_random_phase(input bit wide_margin);
    real delay;
    real margin;
    real now;
    delay = (next_random(random_state) % 5000) * pclk_period / 5000.0;
    margin = wide_margin ? 0.2 : 0.05;
    #(delay);
    now = $realtime;
    while (distance_to_edge(now, clk_period / 2.0, clk_period / 2.0) < margin
           || distance_to_edge(now, pclk_offset, pclk_period / 2.0) < margin) begin
      #(0.01);
      now = $realtime;
    end
  endtask

  task automatic clk_edges(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclk_edges(input int unsigned count);
    repeat (count) @(posedge pclk);
  endtask

  // resets
  task automatic initial_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_edges(8);
    u_checker.armed = 1;
    u_sink.checking = 1;
    clk_edges(8);
    pclk_edges(2);
    wait_random_phase(1);
    presetn = 1'b1;
    wait_random_phase(1);
    rst_n = 1'b1;
    compute_release_time = $realtime;
    clk_edges(6);
    pclk_edges(3);
  endtask

  task automatic assert_compute_reset();
    rst_n = 1'b0;
    compute_resets++;
    cmdcnt_floor = 0;
  endtask

  task automatic release_compute_reset();
    wait_random_phase(1);
    rst_n = 1'b1;
    compute_release_time = $realtime;
  endtask

  task automatic quiet_compute_reset();
    u_source.clear("");
    u_sink.clear("");
    wait_random_phase(0);
    assert_compute_reset();
    clk_edges(12);
    release_compute_reset();
    clk_edges(6);
    pclk_edges(4);
  endtask

  // apb access, one at a time
  task automatic apb_transfer(
    input  bit          write,
    input  logic [11:0] address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    output bit          error,
    output int          wait_states,
    output bit          aborted
  );
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
    u_apb.transfer(write, address, write_data, read_data, error, wait_states, aborted);
    if (write && !error && !aborted && address == REG_SCRATCH)
      scratch_value = write_data;
    apb_busy = 0;
  endtask

  function automatic bit is_compute_register(input logic [11:0] address);
    return address >= REG_IDX0 && address <= REG_ERR && address[1:0] == 2'b00;
  endfunction

  function automatic bit is_pclk_register(input logic [11:0] address);
    return address == REG_ID || address == REG_SCRATCH || address == REG_STATUS;
  endfunction

  function automatic string register_name(input logic [11:0] address);
    if (address == REG_ID)
      return "ID";
    if (address == REG_SCRATCH)
      return "SCRATCH";
    if (address == REG_STATUS)
      return "STATUS";
    if (address == REG_CMDCNT)
      return "CMDCNT";
    if (address == REG_ERR)
      return "ERR";
    if (address >= REG_IDX0 && address < REG_IDX1)
      return $sformatf("IDX0_%0d", (address - REG_IDX0) / 4);
    if (address >= REG_IDX1 && address < REG_CMDCNT)
      return $sformatf("IDX1_%0d", (address - REG_IDX1) / 4);
    return $sformatf("unmapped %h", address);
  endfunction

  function automatic logic [11:0] entry_address(input bit row, input logic [3:0] index);
    return (row ? REG_IDX1 : REG_IDX0) + {6'd0, index, 2'b00};
  endfunction

  // the expected outcome; wait states are checked against the register's domain
  task automatic apb_expect(
    input bit          write,
    input logic [11:0] address,
    input logic [31:0] write_data,
    input logic [31:0] expected,
    input logic [31:0] mask,
    input bit          expect_error,
    input string       context_text,
    input int          min_wait_states = 0
  );
    logic [31:0] read_data;
    bit error;
    int wait_states;
    bit aborted;
    apb_transfer(write, address, write_data, read_data, error, wait_states, aborted);
    if (aborted) begin
      report_error($sformatf("%s: apb %s of %s did not complete", context_text,
                             write ? "write" : "read", register_name(address)));
      return;
    end
    if (error != expect_error)
      report_error($sformatf("%s: apb %s of %s: apb_pslverr %0d, expected %0d", context_text,
                             write ? "write" : "read", register_name(address), error, expect_error));
    if (!write && ((read_data ^ expected) & mask) != 0)
      report_error($sformatf("%s: apb read of %s: expected %h got %h mask %h", context_text,
                             register_name(address), expected, read_data, mask));
    if (is_pclk_register(address) && wait_states != 0)
      report_error($sformatf("%s: apb access to %s took %0d wait states, expected none", context_text,
                             register_name(address), wait_states));
    if (is_compute_register(address) && wait_states > 8)
      report_error($sformatf("%s: apb access to %s took %0d wait states, expected at most 8", context_text,
                             register_name(address), wait_states));
    if (wait_states < min_wait_states)
      report_error($sformatf("%s: apb access to %s took %0d wait states, expected at least %0d", context_text,
                             register_name(address), wait_states, min_wait_states));
  endtask

  task automatic apb_read_value(input logic [11:0] address, input string context_text, output logic [31:0] value);
    bit error;
    int wait_states;
    bit aborted;
    apb_transfer(0, address, '0, value, error, wait_states, aborted);
    if (aborted || error)
      report_error($sformatf("%s: apb read of %s failed (apb_pslverr %0d)", context_text,
                             register_name(address), error));
    if (is_compute_register(address) && wait_states > 8)
      report_error($sformatf("%s: apb access to %s took %0d wait states, expected at most 8", context_text,
                             register_name(address), wait_states));
  endtask

  // background apb traffic while the links run
  function automatic bit compute_reset_near(input int unsigned resets_before, input real start_time);
    return !rst_n || compute_resets != resets_before
           || start_time - compute_release_time < 6.0 * pclk_period;
  endfunction

  task automatic background_access();
    int unsigned choice;
    logic [11:0] address;
    logic [31:0] write_data;
    logic [31:0] read_data;
    bit error;
    int wait_states;
    bit aborted;
    bit write;
    int unsigned resets_before;
    real start_time;

    choice = next_random(random_state) % 16;
    write = 0;
    write_data = '0;
    case (choice)
      0, 1: address = REG_ID;
      2: begin
        address = REG_SCRATCH;
        write = 1;
        write_data = next_random(random_state);
      end
      3: address = REG_SCRATCH;
      4, 5: address = REG_STATUS;
      6, 7, 8: address = REG_CMDCNT;
      9: address = REG_ERR;
      10, 11: address = entry_address(1'(next_random(random_state)), 4'(next_random(random_state)));
      12: address = 12'h00C + 12'(4 * (next_random(random_state) % 60));
      default: begin
        if (background_entry_writes) begin
          address = entry_address(background_entry_row, background_entry);
          write = 1;
          write_data = {8'd0, 24'(next_random(random_state))};
        end else begin
          address = REG_CMDCNT;
        end
      end
    endcase

    resets_before = compute_resets;
    start_time = $realtime;
    if (write && is_compute_register(address))
      background_entry_pending = write_data[23:0];
    apb_transfer(write, address, write_data, read_data, error, wait_states, aborted);
    if (aborted)
      return;

    if (is_compute_register(address)) begin
      if (compute_reset_near(resets_before, start_time))
        return;
      if (error) begin
        report_error($sformatf("background: apb %s of %s ended with apb_pslverr outside rst_n",
                               write ? "write" : "read", register_name(address)));
        return;
      end
      if (wait_states > 8)
        report_error($sformatf("background: apb access to %s took %0d wait states, expected at most 8",
                               register_name(address), wait_states));
      if (write) begin
        background_entry_done = write_data[23:0];
        return;
      end
      if (address == REG_CMDCNT) begin
        if (read_data < cmdcnt_floor)
          report_error($sformatf("background: CMDCNT went back from %0d to %0d", cmdcnt_floor, read_data));
        if (read_data > u_source.headers_taken)
          report_error($sformatf("background: CMDCNT %0d exceeds the %0d command headers taken",
                                 read_data, u_source.headers_taken));
        cmdcnt_floor = read_data;
      end else if (address == REG_ERR) begin
        if (read_data[31:1] != 0 || (current_case.unknown_commands == 0 && read_data[0]))
          report_error($sformatf("background: ERR reads %h in case %s, which has %0d unknown commands",
                                 read_data, current_case.name, current_case.unknown_commands));
      end else if (read_data[31:24] != 0) begin
        report_error($sformatf("background: %s reads %h, bits 31:24 set", register_name(address), read_data));
      end
      return;
    end

    if (!is_pclk_register(address)) begin
      if (!error || read_data != 0)
        report_error($sformatf("background: %s of %s gave apb_pslverr %0d data %h, expected an error and 0",
                               write ? "write" : "read", register_name(address), error, read_data));
      return;
    end
    if (error)
      report_error($sformatf("background: %s of %s ended with apb_pslverr", write ? "write" : "read",
                             register_name(address)));
    if (wait_states != 0)
      report_error($sformatf("background: access to %s took %0d wait states, expected none",
                             register_name(address), wait_states));
    if (write)
      return;
    if (address == REG_ID && read_data != ID_VALUE)
      report_error($sformatf("background: ID reads %h, expected %h", read_data, ID_VALUE));
    if (address == REG_SCRATCH && read_data != scratch_value)
      report_error($sformatf("background: SCRATCH reads %h, expected %h", read_data, scratch_value));
    if (address == REG_STATUS) begin
      if (read_data[31:12] != 0 || read_data[1] != 0)
        report_error($sformatf("background: STATUS reads %h, unused bits set", read_data));
      if (!compute_reset_near(resets_before, start_time) && read_data[0])
        report_error($sformatf("background: STATUS reads %h, compute domain in reset while rst_n is high", read_data));
    end
  endtask

  task automatic start_background();
    background_on = 1;
    background_active = 1;
    fork
      begin
        while (background_on) begin
          if (!presetn) begin
            @(posedge pclk);
          end else begin
            background_access();
            pclk_edges(next_random(random_state) % 5);
          end
        end
        background_active = 0;
      end
    join_none
  endtask

  task automatic stop_background();
    background_on = 0;
    while (background_active)
      @(posedge pclk);
  endtask

  // cases
  task automatic scan_case(inout case_info_t info);
    int unsigned i;
    logic [127:0] beat;
    logic [3:0] cmd;
    info.known_commands = 0;
    info.unknown_commands = 0;
    info.entries_used[0] = '0;
    info.entries_used[1] = '0;
    i = 0;
    while (i < u_source.beat_count) begin
      beat = u_source.beats[i];
      cmd = header_cmd(beat);
      if (is_known_cmd(cmd))
        info.known_commands++;
      else
        info.unknown_commands++;
      if (cmd == CMD_INDEX_WRITE)
        info.entries_used[beat[68]][beat[87:84]] = 1'b1;
      if (cmd == CMD_KERNEL_RUN) begin
        if (beat[66])
          info.entries_used[0][beat[87:84]] = 1'b1;
        if (beat[67])
          info.entries_used[1][beat[83:80]] = 1'b1;
      end
      if (has_payload(cmd))
        i += header_count(beat);
      i++;
    end
  endtask

  task automatic load_case(input string name, output case_info_t info);
    string base;
    logic [127:0] words [0:1];
    bit ok;
    int fd;
    info.name = name;
    info.loaded = 0;
    info.macs = 0;
    info.quiet = 0;
    base = {cases_dir, "/", name};
    u_source.clear(name);
    u_sink.clear(name);
    u_source.load({base, ".in.hex"}, ok);
    if (!ok)
      return;
    u_sink.load({base, ".out.hex"}, {base, ".mask.hex"}, ok);
    if (!ok)
      return;
    fd = $fopen({base, ".info.hex"}, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open %s.info.hex", base));
      return;
    end
    $fclose(fd);
    words[0] = 'x;
    words[1] = 'x;
    $readmemh({base, ".info.hex"}, words);
    if ($isunknown(words[0]) || $isunknown(words[1])) begin
      report_error($sformatf("%s.info.hex: needs two words", base));
      return;
    end
    info.macs = int'(words[0]);
    info.quiet = words[1] != 0;
    info.in_beats = u_source.beat_count;
    info.out_beats = u_sink.beat_count;
    if (info.out_beats == 0 || header_cmd(u_sink.expected[info.out_beats - 1]) != CMD_FENCE) begin
      report_error($sformatf("case %s: the last expected beat is not a FENCE response", name));
      return;
    end
    scan_case(info);
    info.loaded = 1;
    $display("case %s: %0d inbound beats, %0d outbound beats, %0d commands", name,
             info.in_beats, info.out_beats, info.known_commands + info.unknown_commands);
  endtask

  task automatic configure_links(input bit random_links, input int unsigned stream);
    if (random_links) begin
      u_source.configure(seed + stream, gap_percent, gap_burst);
      u_sink.configure(seed + stream, stall_percent, stall_burst);
    end else begin
      u_source.configure(seed + stream, 0, 1);
      u_sink.configure(seed + stream, 0, 1);
    end
  endtask

  task automatic wait_case(input case_info_t info);
    while (!u_sink.done() && !run_over)
      @(posedge clk);
    if (!u_source.done())
      report_error($sformatf("case %s: the FENCE response came before inbound beat %0d of %0d was taken",
                             info.name, u_source.taken, u_source.beat_count));
    repeat (32) begin
      @(posedge clk);
      if (net_out_valid)
        report_error($sformatf("case %s: outbound beat after the last expected one: %h", info.name, net_out_data));
    end
  endtask

  task automatic end_case_checks(input case_info_t info);
    string where;
    where = {"case ", info.name, " end"};
    apb_expect(0, REG_CMDCNT, '0, info.known_commands, '1, 0, where);
    apb_expect(0, REG_ERR, '0, {31'd0, info.unknown_commands != 0}, '1, 0, where);
    apb_expect(0, REG_STATUS, '0, 32'h0, '1, 0, where);
    if (info.unknown_commands != 0) begin
      apb_expect(1, REG_ERR, 32'h1, '0, '0, 0, where);
      apb_expect(0, REG_ERR, '0, 32'h0, '1, 0, where);
    end
    $display("case %s: %0d outbound beats checked, %0d mismatches", info.name, u_sink.received, u_sink.mismatches);
  endtask

  task automatic run_case(input string name, input bit random_links, input bit background, input int unsigned stream);
    case_info_t info;
    load_case(name, info);
    if (!info.loaded)
      return;
    current_case = info;
    configure_links(random_links && !info.quiet, stream);
    u_sink.start();
    u_source.start(0);
    if (background)
      start_background();
    wait_case(info);
    if (background)
      stop_background();
    end_case_checks(info);
  endtask

  // picks an index entry that the case neither writes nor runs
  function automatic bit spare_entry(input case_info_t info_a, input case_info_t info_b, input int unsigned skip,
                                     output bit row, output logic [3:0] index);
    int unsigned found;
    found = 0;
    for (int r = 1; r >= 0; r--) begin
      for (int i = 15; i >= 0; i--) begin
        if (!info_a.entries_used[r][i] && !info_b.entries_used[r][i]) begin
          if (found == skip) begin
            row = r[0];
            index = i[3:0];
            return 1;
          end
          found++;
        end
      end
    end
    return 0;
  endfunction

  // workload
  task automatic run_workload();
    case_info_t info;
    int kernel_beat;
    logic [31:0] cycles [2];
    int unsigned longest;
    real figure;
    if (case_names.size() != 1) begin
      report_error("workload: name one case");
      return;
    end
    load_case(case_names[0], info);
    if (!info.loaded)
      return;
    current_case = info;
    configure_links(0, 0);
    u_sink.start();
    u_source.start(0);
    wait_case(info);
    end_case_checks(info);
    kernel_beat = u_sink.find_response(CMD_KERNEL_RUN);
    if (kernel_beat < 0 || info.macs == 0) begin
      report_error($sformatf("workload %s: no KERNEL_RUN response or no MAC count", info.name));
      return;
    end
    if (kernel_beat >= int'(u_sink.received))
      return;
    cycles[0] = u_sink.received_beats[kernel_beat][31:0];
    cycles[1] = u_sink.received_beats[kernel_beat][63:32];
    longest = cycles[0] > cycles[1] ? cycles[0] : cycles[1];
    if (longest == 0) begin
      report_error($sformatf("workload %s: KERNEL_RUN response gives no played cycles", info.name));
      return;
    end
    figure = real'(info.macs) / real'(longest);
    $display("workload %s: %0d MACs, rows played %0d and %0d cycles", info.name, info.macs, cycles[0], cycles[1]);
    $display("FIGURE simd_macs_per_cycle %0.4f", figure);
  endtask

  task automatic run_cases();
    if (case_names.size() == 0) begin
      report_error("cases: no case named");
      return;
    end
    foreach (case_names[i]) begin
      if (i > 0)
        quiet_compute_reset();
      run_case(case_names[i], 1, 1, i);
      if (run_over)
        return;
    end
  endtask

  // checks while rst_n is held, as the pclk domain sees it
  task automatic check_apb_in_compute_reset(input bit row, input logic [3:0] index, input string where);
    logic [31:0] scratch;
    apb_expect(0, REG_CMDCNT, '0, '0, '0, 1, where);
    apb_expect(1, entry_address(row, index), 32'h0012_3456, '0, '0, 1, where);
    apb_expect(0, entry_address(row, index), '0, '0, '0, 1, where);
    apb_expect(0, REG_ERR, '0, '0, '0, 1, where);
    apb_expect(1, REG_ERR, 32'h1, '0, '0, 1, where);
    apb_expect(0, REG_ID, '0, ID_VALUE, '1, 0, where);
    apb_expect(0, REG_SCRATCH, '0, scratch_value, '1, 0, where);
    scratch = next_random(random_state);
    apb_expect(1, REG_SCRATCH, scratch, '0, '0, 0, where);
    apb_expect(0, REG_SCRATCH, '0, scratch, '1, 0, where);
    apb_expect(0, REG_STATUS, '0, 32'h1, 32'hFFFF_F003, 0, where);
  endtask

  task automatic wait_inbound(input int unsigned target);
    while (u_source.taken < target && !u_sink.done() && !run_over)
      @(posedge clk);
  endtask

  task automatic run_resets();
    case_info_t first_case;
    case_info_t second_case;
    case_info_t third_case;
    string first_name;
    string second_name;
    string third_name;
    bit spare_row;
    logic [3:0] spare_index;
    bit other_row;
    logic [3:0] other_index;
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
    int wait_states;
    bit aborted;
    int unsigned target;
    real assert_time;
    real release_time;
    string where;

    if (case_names.size() == 0) begin
      report_error("resets: no case named");
      return;
    end
    first_name = case_names[0];
    second_name = case_names.size() > 1 ? case_names[1] : case_names[0];
    third_name = case_names.size() > 2 ? case_names[2] : case_names[0];

    // rst_n alone in mid-traffic
    load_case(second_name, second_case);
    load_case(first_name, first_case);
    if (!first_case.loaded || !second_case.loaded)
      return;
    if (!spare_entry(first_case, second_case, 0, spare_row, spare_index)) begin
      report_error("resets: the cases use every index entry");
      return;
    end
    where = "before rst_n";
    value = {8'd0, 24'(next_random(random_state) | 1)};
    apb_expect(1, entry_address(spare_row, spare_index), value, '0, '0, 0, where);
    apb_expect(0, entry_address(spare_row, spare_index), '0, value, '1, 0, where);
    apb_expect(1, REG_SCRATCH, next_random(random_state), '0, '0, 0, where);

    current_case = first_case;
    configure_links(1, 0);
    u_sink.start();
    u_source.start(0);
    start_background();
    target = 1 + next_random(random_state) % (first_case.in_beats / 2 + 1);
    wait_inbound(target);
    clk_edges(next_random(random_state) % 40);
    wait_random_phase(0);
    assert_compute_reset();
    assert_time = $realtime;
    $display("rst_n asserted at %0.3f ns in case %s: %0d of %0d inbound and %0d of %0d outbound beats moved",
             assert_time, first_name, u_source.taken, u_source.beat_count, u_sink.received, u_sink.beat_count);

    // the cluster drops the first case; the next one waits on the link through the reset
    u_source.clear("");
    u_sink.clear("");
    clk_edges(2);
    #(clk_period / 4.0);
    load_case(second_name, second_case);
    current_case = second_case;
    configure_links(1, 1);
    u_sink.start();
    u_source.start(1);

    stop_background();
    while ($realtime - assert_time < 3.0 * pclk_period)
      @(posedge pclk);
    check_apb_in_compute_reset(spare_row, spare_index, "during rst_n");
    while ($realtime - assert_time < 30.0 * clk_period)
      @(posedge clk);
    if (u_source.taken != 0)
      report_error($sformatf("resets: %0d inbound beats taken while rst_n was asserted", u_source.taken));

    // an apb access starts at the release, on the first pclk edge
    release_compute_reset();
    release_time = $realtime;
    apb_transfer(0, REG_CMDCNT, '0, read_data, error, wait_states, aborted);
    if (aborted)
      report_error("after rst_n: the first apb access did not complete");
    else if (!error && read_data > u_source.headers_taken)
      report_error($sformatf("after rst_n: CMDCNT reads %0d with %0d command headers taken", read_data,
                             u_source.headers_taken));
    $display("after rst_n: the first CMDCNT read ended with apb_pslverr %0d, data %0d", error, read_data);
    apb_expect(0, REG_ID, '0, ID_VALUE, '1, 0, "after rst_n");
    while ($realtime - release_time < 5.0 * clk_period)
      @(posedge clk);
    if (u_source.taken == 0)
      report_error("after rst_n: the beat offered through the reset was not taken on the fourth clk edge");
    while ($realtime - release_time < 6.0 * pclk_period)
      @(posedge pclk);
    where = "after rst_n";
    apb_expect(0, entry_address(spare_row, spare_index), '0, 32'h0, '1, 0, where);
    apb_expect(0, REG_SCRATCH, '0, scratch_value, '1, 0, where);
    apb_expect(0, REG_STATUS, '0, 32'h0, 32'hFFFF_F003, 0, where);
    apb_read_value(REG_CMDCNT, where, read_data);
    if (read_data > u_source.headers_taken)
      report_error($sformatf("after rst_n: CMDCNT reads %0d with %0d command headers taken", read_data,
                             u_source.headers_taken));

    start_background();
    wait_case(second_case);
    stop_background();
    end_case_checks(second_case);
    if (run_over)
      return;

    // presetn alone in mid-traffic
    quiet_compute_reset();
    load_case(third_name, third_case);
    if (!third_case.loaded)
      return;
    if (!spare_entry(third_case, third_case, 0, spare_row, spare_index)
        || !spare_entry(third_case, third_case, 1, other_row, other_index)) begin
      report_error("resets: the case uses every index entry");
      return;
    end
    where = "before presetn";
    value = {8'd0, 24'(next_random(random_state) | 1)};
    apb_expect(1, entry_address(spare_row, spare_index), value, '0, '0, 0, where);
    apb_expect(0, entry_address(spare_row, spare_index), '0, value, '1, 0, where);
    background_entry_row = other_row;
    background_entry = other_index;
    background_entry_done = 24'h00_0001;
    background_entry_pending = 24'h00_0001;
    apb_expect(1, entry_address(other_row, other_index), 32'h0000_0001, '0, '0, 0, where);
    apb_expect(1, REG_SCRATCH, next_random(random_state) | 1, '0, '0, 0, where);

    current_case = third_case;
    configure_links(1, 2);
    u_sink.start();
    u_source.start(0);
    background_entry_writes = 1;
    start_background();
    target = 1 + next_random(random_state) % (third_case.in_beats / 2 + 1);
    wait_inbound(target);
    clk_edges(next_random(random_state) % 40);
    wait_random_phase(0);
    presetn = 1'b0;
    background_on = 0;
    $display("presetn asserted at %0.3f ns in case %s: %0d of %0d inbound and %0d of %0d outbound beats moved",
             $realtime, third_name, u_source.taken, u_source.beat_count, u_sink.received, u_sink.beat_count);
    pclk_edges(3 + next_random(random_state) % 8);
    stop_background();
    if (apb_psel !== 1'b0)
      report_error("presetn: the apb access in flight was not ended");
    wait_random_phase(1);
    presetn = 1'b1;
    scratch_value = '0;

    // a setup phase on the second pclk edge still finds the slave in reset
    @(posedge pclk);
    u_apb.setup_only(REG_ID);
    @(posedge pclk);
    u_apb.drive_idle();
    if (apb_pready !== 1'b0)
      report_error("after presetn: apb_pready rose for a setup phase on the second pclk edge, before the synchronized release");

    // first access on the first pclk edge after the synchronized release
    where = "after presetn";
    apb_expect(0, REG_ID, '0, ID_VALUE, '1, 0, where);
    apb_expect(0, REG_SCRATCH, '0, 32'h0, '1, 0, where);
    apb_expect(0, REG_STATUS, '0, 32'h0, 32'hFFFF_F003, 0, where);
    apb_expect(0, entry_address(spare_row, spare_index), '0, value, '1, 0, where);
    apb_read_value(entry_address(other_row, other_index), where, read_data);
    if (read_data[23:0] != background_entry_done && read_data[23:0] != background_entry_pending)
      report_error($sformatf("after presetn: %s reads %h, expected the last written %h or the one in flight %h",
                             register_name(entry_address(other_row, other_index)), read_data,
                             background_entry_done, background_entry_pending));
    background_entry_writes = 0;

    start_background();
    wait_case(third_case);
    stop_background();
    end_case_checks(third_case);
    if (run_over)
      return;

    short_reset_sweep(spare_row, spare_index);
  endtask

  // rst_n pulses shorter than a clk cycle, each while an apb write to an index entry waits for its
  // acknowledge; pclk runs at eight clk periods here, since the clocks need no frequency relation
  task automatic short_reset_sweep(input bit row, input logic [3:0] index);
    real saved_period;
    real delay;
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
    int wait_states;
    bit aborted;
    string where;

    saved_period = pclk_period;
    pclk_period = 8.0 * clk_period;
    pclk_edges(2);
    for (int step = 0; step < 16; step++) begin
      delay = step * clk_period / 8.0 + 0.03;
      value = {8'd0, 24'(next_random(random_state) | 1)};
      where = $sformatf("after an rst_n pulse %0.3f ns after the request of an index write", delay);
      @(posedge pclk);
      #(pclk_period / 4.0);
      fork
        apb_transfer(1, entry_address(row, index), value, read_data, error, wait_states, aborted);
        begin
          // the setup phase is taken on the first edge and the request rises on the second
          pclk_edges(2);
          #(delay);
          assert_compute_reset();
          #(clk_period / 4.0);
          rst_n = 1'b1;
          compute_release_time = $realtime;
        end
      join
      if (aborted || !error)
        report_error($sformatf("%s: the write ended with apb_pslverr %0d, aborted %0d, expected an error", where, error, aborted));
      clk_edges(10);
      pclk_edges(6);
      apb_expect(0, entry_address(row, index), '0, 32'h0, '1, 0, where);
    end
    pclk_period = saved_period;
    pclk_edges(2);
  endtask

  localparam logic [10:0] R1 = ADDR_R0 + 11'd1;
  localparam logic [10:0] R2 = ADDR_R0 + 11'd2;
  localparam logic [10:0] R7 = ADDR_R0 + 11'd7;

  // the thread starts and the FENCE response take about 25 cycles on quiet links
  localparam int unsigned ISSUE_SLACK = 60;

  localparam int unsigned ORDER_WRITES = 14;

  // the low half of CMDCNT wraps once, and a few commands follow
  localparam int unsigned CARRY_COMMANDS = 32'h1_0000 + 4;

  // 256 words played 256 times from row 0's kernel SRAM, then 18 words from 0x70
  localparam logic [23:0] LONG_ENTRY = 24'hFF_FF00;
  localparam logic [23:0] SHORT_ENTRY = 24'h00_1170;
  localparam logic [31:0] LONG_CYCLES = 32'h1_0000;
  localparam logic [31:0] SHORT_CYCLES = 32'd18;

  // the long kernel has not ended this many cycles after it was first seen playing
  localparam int unsigned LONG_CHECKED = 60000;

  int unsigned commands_sent = 0;

  // an ALU-slot bundle with an empty MAC slot, as a link payload beat
  function automatic logic [127:0] kernel_word(input logic [44:0] alu);
    return {38'd0, make_bundle(alu, '0)};
  endfunction

  task automatic send_command(input logic [127:0] header);
    u_source.push(header);
    if (is_known_cmd(header_cmd(header)))
      commands_sent++;
  endtask

  task automatic drain_links(input string name);
    case_info_t info;
    info.name = name;
    wait_case(info);
  endtask

  function automatic logic [127:0] column_row(input logic [31:0] lane0, input logic [31:0] lane1);
    return {64'd0, lane1, lane0};
  endfunction

  // requests that meet on a row, an index entry or the outbound link

  task automatic wait_sent();
    while (!u_source.done() && !run_over)
      @(posedge clk);
  endtask

  task automatic run_meet();
    logic [127:0] mask;
    logic [127:0] row1_mask;
    logic [31:0] status;
    int unsigned polls;
    int long_beat;
    int short_beat;
    int again_beat;
    string where;

    where = "meet";
    u_source.clear("meet");
    u_sink.clear("meet");
    current_case.name = "meet";
    current_case.unknown_commands = 0;
    configure_links(1, 9);
    u_sink.start();
    u_source.start(0);
    commands_sent = 0;
    mask = '1;
    mask[31:0] = '0;
    row1_mask = '1;
    row1_mask[63:32] = '0;

    // result areas: row 0 PEs at 0x50, row 1 PEs at 0x60
    for (int c = 0; c < 4; c++) begin
      send_command(make_header(CMD_COL_RESULT, 8'(2 * c), .addr(8'h50), .lanes(2'b01), .column(c[1:0])));
      send_command(make_header(CMD_COL_RESULT, 8'(2 * c + 1), .addr(8'h60), .lanes(2'b10), .column(c[1:0])));
    end

    // row 0: r2 += 1 four times from 0x20, r2 to COL at 0x24; row 1: r2 += 3 twice from 0x30, COL at 0x32
    send_command(make_header(CMD_KSRAM_WRITE, 8'h10, .count(5), .addr(8'h20), .row(1'b0)));
    for (int i = 0; i < 4; i++)
      u_source.push(kernel_word(make_slot(0, {1'b1, ALU_ADD}, R2, R2, 16'd1)));
    u_source.push(kernel_word(make_slot(1, {1'b1, ALU_ADD}, ADDR_COL, R2, 16'd0)));
    send_command(make_header(CMD_KSRAM_WRITE, 8'h11, .count(3), .addr(8'h30), .row(1'b1)));
    for (int i = 0; i < 2; i++)
      u_source.push(kernel_word(make_slot(0, {1'b1, ALU_ADD}, R2, R2, 16'd3)));
    u_source.push(kernel_word(make_slot(1, {1'b1, ALU_ADD}, ADDR_COL, R2, 16'd0)));
    send_command(make_header(CMD_KSRAM_WRITE, 8'h12, .count(0), .addr(8'h20), .row(1'b0)));
    send_command(make_header(CMD_INDEX_WRITE, 8'h13, .index0(4'd5), .row(1'b0), .entry(24'hFF_0320)));
    send_command(make_header(CMD_INDEX_WRITE, 8'h14, .index0(4'd6), .row(1'b0), .entry(24'h00_0024)));
    send_command(make_header(CMD_INDEX_WRITE, 8'h15, .index0(4'd2), .row(1'b1), .entry(24'h00_0130)));
    send_command(make_header(CMD_INDEX_WRITE, 8'h16, .index0(4'd3), .row(1'b1), .entry(24'h00_0032)));

    // a long kernel on row 0, played under back pressure
    send_command(make_header(CMD_KERNEL_RUN, 8'h20, .index0(4'd5), .rows(2'b01)));
    send_command(make_header(CMD_COL_READ, 8'h21, .count(0), .addr(8'h50), .column(2'd1)));
    u_sink.push(make_response(CMD_COL_READ, 8'h21), '1);
    wait_sent();
    u_sink.hold(300);

    status = '0;
    polls = 0;
    while (status[10] != 1'b1 && polls < 40) begin
      apb_read_value(REG_STATUS, where, status);
      polls++;
    end
    if (status[11:10] != 2'b01)
      report_error($sformatf("meet: STATUS reads %h after %0d polls, expected row 0 playing", status, polls));

    // the playing kernel keeps the entry it started with
    apb_expect(1, entry_address(0, 4'd5), 32'h0000_0020, '0, '0, 0, where);
    apb_expect(0, entry_address(0, 4'd5), '0, 32'h0000_0020, '1, 0, where);

    // row 1 starts at once beside the playing row and finishes first
    send_command(make_header(CMD_STATUS, 8'h22));
    u_sink.push(make_response(CMD_STATUS, 8'h22) | 128'h100, '1);
    send_command(make_header(CMD_KERNEL_RUN, 8'h23, .index1(4'd2), .rows(2'b10)));
    u_sink.push(make_response(CMD_KERNEL_RUN, 8'h23), row1_mask);
    short_beat = int'(u_sink.beat_count) - 1;
    send_command(make_header(CMD_KERNEL_RUN, 8'h24, .index1(4'd3), .rows(2'b10)));
    u_sink.push(make_response(CMD_KERNEL_RUN, 8'h24), row1_mask);

    // these wait for row 0; the SRAM write must not reach the playing kernel
    send_command(make_header(CMD_KSRAM_WRITE, 8'h25, .count(1), .addr(8'h21), .row(1'b0)));
    u_source.push(kernel_word(make_slot(0, {1'b1, ALU_ADD}, R2, R2, 16'd100)));
    u_sink.push(make_response(CMD_KERNEL_RUN, 8'h20), mask);
    long_beat = int'(u_sink.beat_count) - 1;
    send_command(make_header(CMD_KERNEL_RUN, 8'h26, .index0(4'd5), .rows(2'b01)));
    u_sink.push(make_response(CMD_KERNEL_RUN, 8'h26), mask);
    again_beat = int'(u_sink.beat_count) - 1;
    send_command(make_header(CMD_KERNEL_RUN, 8'h27, .index0(4'd6), .rows(2'b01)));
    u_sink.push(make_response(CMD_KERNEL_RUN, 8'h27), mask);
    send_command(make_header(CMD_FENCE, 8'h28));
    u_sink.push(make_response(CMD_FENCE, 8'h28), '1);

    // row 0 PEs: 4 x 256 + 1; row 1 PEs: 3 + 3
    for (int c = 0; c < 4; c++) begin
      send_command(make_header(CMD_COL_READ, 8'(8'h30 + c), .count(1), .addr(8'h50), .column(c[1:0])));
      u_sink.push(make_response(CMD_COL_READ, 8'(8'h30 + c)) | (128'd1 << 96), '1);
      u_sink.push(column_row(32'd1025, 32'd0), '1);
      send_command(make_header(CMD_COL_READ, 8'(8'h34 + c), .count(1), .addr(8'h60), .column(c[1:0])));
      u_sink.push(make_response(CMD_COL_READ, 8'(8'h34 + c)) | (128'd1 << 96), '1);
      u_sink.push(column_row(32'd0, 32'd6), '1);
    end
    send_command(make_header(CMD_FENCE, 8'h38));
    u_sink.push(make_response(CMD_FENCE, 8'h38), '1);
    drain_links("meet");

    if (u_sink.received == u_sink.beat_count) begin
      if (u_sink.received_beats[long_beat][31:0] < 1023 || u_sink.received_beats[long_beat][31:0] > 1040)
        report_error($sformatf("meet: row 0 played %0d cycles for 1024 bundles under back pressure",
                               u_sink.received_beats[long_beat][31:0]));
      if (u_sink.received_beats[short_beat][63:32] > 16)
        report_error($sformatf("meet: row 1 played %0d cycles for 2 bundles", u_sink.received_beats[short_beat][63:32]));
      if (u_sink.received_beats[again_beat][31:0] > 16)
        report_error($sformatf("meet: row 0 played %0d cycles for the entry rewritten over apb",
                               u_sink.received_beats[again_beat][31:0]));
    end
    apb_expect(0, REG_CMDCNT, '0, commands_sent, '1, 0, where);
    apb_expect(0, REG_STATUS, '0, 32'h0, '1, 0, where);
    check_issue_rate();
    check_issue_order();
  endtask

  // every PE runs five threads that never wait, so it issues one bundle every cycle and never more
  task automatic check_issue_rate();
    int unsigned loops;
    int unsigned bundles;
    int unsigned first_start;
    int unsigned start_cycle;
    int unsigned cycles;
    string where;

    where = "issue rate";
    loops = 40;
    bundles = NUM_THREADS * (3 * loops + 2);
    u_source.clear(where);
    u_sink.clear(where);
    current_case.name = where;
    configure_links(0, 11);
    u_sink.start();
    u_source.start(0);

    // r1 counts the passes, r7 the passes left
    for (int r = 0; r < 2; r++) begin
      send_command(make_header(CMD_KBUF_LOAD, 8'(8'h40 + r), .count(5), .tiles(4'hF), .row(r[0])));
      u_source.push(kernel_word(make_slot(0, {1'b1, ALU_OR}, R7, 11'd16, 16'(loops))));
      u_source.push(kernel_word(make_slot(0, {1'b1, ALU_ADD}, R1, R1, 16'd1)));
      u_source.push(kernel_word(make_slot(0, {1'b1, ALU_ADD}, R7, R7, 16'hFFFF)));
      u_source.push(kernel_word(make_slot(0, {1'b0, ALU_BNE}, 11'd1, R7, 16'd16)));
      u_source.push(kernel_word(make_slot(0, {1'b0, ALU_HALT}, 11'd0, 11'd0, 16'd0)));
    end
    send_command(make_header(CMD_FENCE, 8'h42));
    u_sink.push(make_response(CMD_FENCE, 8'h42), '1);
    first_start = u_source.beat_count;
    for (int t = 0; t < NUM_THREADS; t++)
      for (int r = 0; r < 2; r++)
        send_command(make_header(CMD_THREAD_START, 8'(8'h50 + 2 * t + r), .tiles(4'hF), .thread(3'(t)), .row(r[0])));
    send_command(make_header(CMD_FENCE, 8'h5F));
    u_sink.push(make_response(CMD_FENCE, 8'h5F), '1);

    while (u_source.taken <= first_start && !run_over)
      @(posedge clk);
    start_cycle = clk_cycles;
    while (!u_sink.done() && !run_over)
      @(posedge clk);
    cycles = clk_cycles - start_cycle;
    drain_links(where);
    if (run_over)
      return;
    $display("issue rate: %0d bundles on every tile in %0d cycles from the first thread start", bundles, cycles);
    if (cycles < bundles || cycles > bundles + ISSUE_SLACK)
      report_error($sformatf("issue rate: %0d bundles on every tile took %0d cycles, expected %0d to %0d",
                             bundles, cycles, bundles, bundles + ISSUE_SLACK));
    apb_expect(0, REG_STATUS, '0, 32'h0, '1, 0, where);
  endtask

  // five threads that only send result words take turns in thread order
  task automatic check_issue_order();
    logic [127:0] mask;
    int read_beat [2][4];
    int unsigned words;
    logic [2:0] first;
    logic [31:0] word;
    logic [31:0] expected;
    string where;

    where = "issue order";
    words = NUM_THREADS * ORDER_WRITES;
    u_source.clear(where);
    u_sink.clear(where);
    current_case.name = where;
    configure_links(0, 13);
    u_sink.start();
    u_source.start(0);

    // result areas: row 0 PEs at 0x00, row 1 PEs at 0x80
    for (int c = 0; c < 4; c++) begin
      send_command(make_header(CMD_COL_RESULT, 8'(8'h60 + 2 * c), .addr(8'h00), .lanes(2'b01), .column(c[1:0])));
      send_command(make_header(CMD_COL_RESULT, 8'(8'h61 + 2 * c), .addr(8'h80), .lanes(2'b10), .column(c[1:0])));
    end

    // entry 0 waits for a column word, entries 1 to 14 send {entry, ID}, entry 15 halts
    for (int r = 0; r < 2; r++) begin
      send_command(make_header(CMD_KBUF_LOAD, 8'(8'h68 + r), .count(ORDER_WRITES + 2), .tiles(4'hF), .row(r[0])));
      u_source.push(kernel_word(make_slot(1, {1'b1, ALU_OR}, R1, ADDR_COL, 16'd0)));
      for (int k = 1; k <= ORDER_WRITES; k++)
        u_source.push(kernel_word(make_slot(1, {1'b1, ALU_OR}, ADDR_COL, ADDR_ID, 16'(k << 8))));
      u_source.push(kernel_word(make_slot(0, {1'b0, ALU_HALT}, 11'd0, 11'd0, 16'd0)));
    end

    // 256 empty bundles on both rows hold the waiting threads
    for (int r = 0; r < 2; r++) begin
      send_command(make_header(CMD_KSRAM_WRITE, 8'(8'h6A + r), .count(1), .addr(8'hF0), .row(r[0])));
      u_source.push(kernel_word('0));
      send_command(make_header(CMD_INDEX_WRITE, 8'(8'h6C + r), .index0(4'd9), .row(r[0]), .entry(24'hFF_00F0)));
    end
    for (int t = 0; t < NUM_THREADS; t++)
      for (int r = 0; r < 2; r++)
        send_command(make_header(CMD_THREAD_START, 8'(8'h70 + 2 * t + r), .tiles(4'hF), .thread(3'(t)), .row(r[0])));
    send_command(make_header(CMD_KERNEL_RUN, 8'h7A, .index0(4'd9), .index1(4'd9), .rows(2'b11)));
    mask = '1;
    mask[63:0] = '0;
    u_sink.push(make_response(CMD_KERNEL_RUN, 8'h7A), mask);

    // the column write keeps the releasing words behind the enter beat, so
    // that every thread becomes ready while the kernel plays and the first
    // grant after it finds all five ready
    send_command(make_header(CMD_COL_WRITE, 8'h7B, .count(16), .addr(8'hF0), .tiles(4'hF)));
    for (int i = 0; i < 16; i++)
      u_source.push(column_row(32'(i), 32'(i)));
    for (int t = 0; t < NUM_THREADS; t++)
      send_command(make_header(CMD_COL_STREAM, 8'(8'h7C + t), .count(1), .addr(8'hF0), .tiles(4'hF),
                               .lanes(2'b11), .thread(3'(t))));
    send_command(make_header(CMD_FENCE, 8'h81));
    u_sink.push(make_response(CMD_FENCE, 8'h81), '1);

    // the words are checked once all have arrived
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 2; r++) begin
        send_command(make_header(CMD_COL_READ, 8'(8'h82 + 2 * c + r), .count(words), .addr(r ? 8'h80 : 8'h00),
                                 .column(c[1:0])));
        u_sink.push(make_response(CMD_COL_READ, 8'(8'h82 + 2 * c + r)) | (128'(words) << 96), '1);
        read_beat[r][c] = int'(u_sink.beat_count);
        mask = '1;
        mask[32 * r +: 32] = '0;
        for (int i = 0; i < int'(words); i++)
          u_sink.push('0, mask);
      end
    end
    send_command(make_header(CMD_FENCE, 8'h8A));
    u_sink.push(make_response(CMD_FENCE, 8'h8A), '1);
    drain_links(where);
    if (run_over || u_sink.received != u_sink.beat_count)
      return;

    // word i is entry i / 5 + 1 of the thread i places after the first word's
    $display("issue order: %0d result words on every tile, tile r0c0 from thread %0d on", words,
             u_sink.received_beats[read_beat[0][0]][2:0]);
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 4; c++) begin
        first = u_sink.received_beats[read_beat[r][c]][32 * r +: 3];
        for (int i = 0; i < int'(words); i++) begin
          word = u_sink.received_beats[read_beat[r][c] + i][32 * r +: 32];
          expected = {20'd0, 4'(i / NUM_THREADS + 1), 2'd0, r[0], c[1:0], 3'((int'(first) + i) % NUM_THREADS)};
          if (word != expected) begin
            report_error($sformatf("issue order: tile r%0dc%0d result word %0d is %h, expected %h after thread %0d first",
                                   r, c, i, word, expected, first));
            break;
          end
        end
      end
    end
    apb_expect(0, REG_STATUS, '0, 32'h0, '1, 0, where);
  endtask

  task automatic run_apb();
    logic [31:0] patterns [7];
    logic [31:0] entries [2][16];
    logic [11:0] unmapped [12];
    logic [127:0] mask;
    logic [31:0] status;
    logic [31:0] cycles;
    int kernel_beat;
    int unsigned polls;
    string where;

    // reset values
    where = "reset values";
    apb_expect(0, REG_ID, '0, ID_VALUE, '1, 0, where);
    apb_expect(0, REG_SCRATCH, '0, 32'h0, '1, 0, where);
    apb_expect(0, REG_STATUS, '0, 32'h0, '1, 0, where);
    for (int r = 0; r < 2; r++)
      for (int i = 0; i < 16; i++)
        apb_expect(0, entry_address(r[0], i[3:0]), '0, 32'h0, '1, 0, where);
    apb_expect(0, REG_CMDCNT, '0, 32'h0, '1, 0, where);
    apb_expect(0, REG_ERR, '0, 32'h0, '1, 0, where);

    // read-only registers refuse writes and keep their value
    where = "read-only writes";
    apb_expect(1, REG_ID, 32'hFFFF_FFFF, '0, '0, 1, where);
    apb_expect(0, REG_ID, '0, ID_VALUE, '1, 0, where);
    apb_expect(1, REG_ID, ~ID_VALUE, '0, '0, 1, where);
    apb_expect(0, REG_ID, '0, ID_VALUE, '1, 0, where);
    apb_expect(1, REG_STATUS, 32'hFFFF_FFFF, '0, '0, 1, where);
    apb_expect(0, REG_STATUS, '0, 32'h0, '1, 0, where);
    // a refused CMDCNT write still ends after its handshake
    apb_expect(1, REG_CMDCNT, 32'h0000_1234, '0, '0, 1, where, 4);
    apb_expect(0, REG_CMDCNT, '0, 32'h0, '1, 0, where);

    // scratch patterns
    where = "SCRATCH";
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0001, 32'h8000_0000, 32'h0, 32'h0};
    patterns[6] = next_random(random_state);
    foreach (patterns[i]) begin
      apb_expect(1, REG_SCRATCH, patterns[i], '0, '0, 0, where);
      apb_expect(0, REG_SCRATCH, '0, patterns[i], '1, 0, where);
    end

    // index entries hold 24 bits, the rest reads 0
    where = "index entries";
    for (int r = 0; r < 2; r++)
      for (int i = 0; i < 16; i++) begin
        entries[r][i] = next_random(random_state);
        apb_expect(1, entry_address(r[0], i[3:0]), entries[r][i], '0, '0, 0, where);
      end
    for (int r = 0; r < 2; r++)
      for (int i = 0; i < 16; i++)
        apb_expect(0, entry_address(r[0], i[3:0]), '0, {8'd0, entries[r][i][23:0]}, '1, 0, where);
    apb_expect(1, entry_address(1, 4'd15), 32'hFFFF_FFFF, '0, '0, 0, where);
    apb_expect(0, entry_address(1, 4'd15), '0, 32'h00FF_FFFF, '1, 0, where);

    // unmapped addresses
    where = "unmapped";
    unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h0F8, 12'h188, 12'h18C, 12'h1FC, 12'h200, 12'h400, 12'h800,
                 12'hFFC, 12'h300};
    apb_expect(1, REG_SCRATCH, 32'h1357_9BDF, '0, '0, 0, where);
    foreach (unmapped[i]) begin
      apb_expect(1, unmapped[i], next_random(random_state), '0, '0, 1, where);
      apb_expect(0, unmapped[i], '0, 32'h0, '1, 1, where);
    end
    apb_expect(0, REG_SCRATCH, '0, 32'h1357_9BDF, '1, 0, where);
    apb_expect(0, REG_ID, '0, ID_VALUE, '1, 0, where);

    // compute-domain registers while rst_n is asserted, first a CMDCNT write that rst_n cuts
    // one pclk cycle into its handshake
    wait_random_phase(0);
    fork
      apb_expect(1, REG_CMDCNT, 32'h0000_0055, '0, '0, 1, "CMDCNT write cut by rst_n");
      begin
        pclk_edges(2);
        #(pclk_period / 4.0);
        assert_compute_reset();
      end
    join
    pclk_edges(3);
    check_apb_in_compute_reset(0, 4'd7, "apb during rst_n");
    clk_edges(8);
    release_compute_reset();
    pclk_edges(6);
    where = "index entries after rst_n";
    for (int r = 0; r < 2; r++)
      for (int i = 0; i < 16; i++)
        apb_expect(0, entry_address(r[0], i[3:0]), '0, 32'h0, '1, 0, where);
    apb_expect(0, REG_CMDCNT, '0, 32'h0, '1, 0, where);

    // link commands counted in CMDCNT
    u_source.clear("apb");
    u_sink.clear("apb");
    current_case.name = "apb";
    current_case.unknown_commands = 0;
    configure_links(1, 7);
    u_sink.start();
    u_source.start(0);
    commands_sent = 0;
    for (int i = 1; i <= 3; i++) begin
      send_command(make_header(CMD_STATUS, 8'(i)));
      u_sink.push(make_response(CMD_STATUS, 8'(i)), '1);
    end
    send_command(make_header(CMD_FENCE, 8'd4));
    u_sink.push(make_response(CMD_FENCE, 8'd4), '1);
    drain_links("apb status");
    where = "CMDCNT";
    apb_expect(0, REG_CMDCNT, '0, commands_sent, '1, 0, where);
    apb_expect(0, REG_ERR, '0, 32'h0, '1, 0, where);

    // the count stays through a refused write
    where = "read-only writes";
    apb_expect(1, REG_CMDCNT, 32'h0, '0, '0, 1, where, 4);
    apb_expect(0, REG_CMDCNT, '0, commands_sent, '1, 0, where);

    // unknown commands set ERR, which clears on a written 1
    current_case.unknown_commands = 2;
    send_command({4'hC, 4'h0, 8'd5, 112'd0});
    send_command(128'd0);
    send_command(make_header(CMD_FENCE, 8'd7));
    u_sink.push(make_response(CMD_FENCE, 8'd7), '1);
    drain_links("apb unknown commands");
    where = "ERR";
    apb_expect(0, REG_ERR, '0, 32'h1, '1, 0, where);
    apb_expect(0, REG_CMDCNT, '0, commands_sent, '1, 0, where);
    apb_expect(1, REG_ERR, 32'h0, '0, '0, 0, where);
    apb_expect(0, REG_ERR, '0, 32'h1, '1, 0, where);
    apb_expect(1, REG_ERR, 32'hFFFF_FFFE, '0, '0, 0, where);
    apb_expect(0, REG_ERR, '0, 32'h1, '1, 0, where);
    apb_expect(1, REG_ERR, 32'h1, '0, '0, 0, where);
    apb_expect(0, REG_ERR, '0, 32'h0, '1, 0, where);
    current_case.unknown_commands = 0;

    // a row 0 kernel from an entry written over apb
    // 0x10: r0 = r0 + 5; 0x11: COL = r0 + ID, blocking; played three times
    where = "apb kernel";
    apb_expect(1, entry_address(0, 4'd3), 32'h0002_0110, '0, '0, 0, where);
    apb_expect(0, entry_address(0, 4'd3), '0, 32'h0002_0110, '1, 0, where);
    for (int c = 0; c < 4; c++)
      send_command(make_header(CMD_COL_RESULT, 8'(10 + c), .addr(8'h40), .lanes(2'b01), .column(c[1:0])));
    send_command(make_header(CMD_KSRAM_WRITE, 8'd14, .count(2), .addr(8'h10), .row(1'b0)));
    u_source.push(kernel_word(make_slot(0, {1'b1, ALU_ADD}, ADDR_R0, ADDR_R0, 16'd5)));
    u_source.push(kernel_word(make_slot(1, {1'b0, ALU_ADD}, ADDR_COL, ADDR_R0, {5'd0, ADDR_ID})));
    send_command(make_header(CMD_KSRAM_WRITE, 8'd15, .count(1), .addr(8'h00), .row(1'b0)));
    u_source.push(kernel_word('0));
    send_command(make_header(CMD_KERNEL_RUN, 8'd16, .index0(4'd3), .rows(2'b01)));
    mask = '1;
    mask[31:0] = '0;
    u_sink.push(make_response(CMD_KERNEL_RUN, 8'd16), mask);
    kernel_beat = int'(u_sink.beat_count) - 1;
    send_command(make_header(CMD_FENCE, 8'd17));
    u_sink.push(make_response(CMD_FENCE, 8'd17), '1);
    for (int c = 0; c < 4; c++) begin
      send_command(make_header(CMD_COL_READ, 8'(18 + c), .count(3), .addr(8'h40), .column(c[1:0])));
      u_sink.push(make_response(CMD_COL_READ, 8'(18 + c)) | (128'd3 << 96), '1);
      for (int k = 0; k < 3; k++)
        u_sink.push(column_row(5 * (k + 1) + 8 * c, 32'd0), '1);
    end
    send_command(make_header(CMD_FENCE, 8'd22));
    u_sink.push(make_response(CMD_FENCE, 8'd22), '1);
    drain_links("apb kernel");
    if (u_sink.received > kernel_beat) begin
      cycles = u_sink.received_beats[kernel_beat][31:0];
      if (cycles < 5 || cycles > 70)
        report_error($sformatf("apb kernel: row 0 played %0d cycles for six bundles", cycles));
    end
    apb_expect(0, REG_CMDCNT, '0, commands_sent, '1, 0, where);

    // a thread on tile r1c2 counts to 400, sends r1 to its column and halts
    where = "mimd thread";
    send_command(make_header(CMD_COL_RESULT, 8'd30, .addr(8'h80), .lanes(2'b10), .column(2'd2)));
    send_command(make_header(CMD_KBUF_LOAD, 8'd31, .count(4), .index0(4'd0), .tiles(4'b0100), .row(1'b1)));
    u_source.push(kernel_word(make_slot(0, {1'b1, ALU_ADD}, R1, R1, 16'd1)));
    u_source.push(kernel_word(make_slot(0, {1'b1, ALU_BNE}, 11'd0, R1, 16'd400)));
    u_source.push(kernel_word(make_slot(1, {1'b1, ALU_ADD}, ADDR_COL, R1, 16'd0)));
    u_source.push(kernel_word(make_slot(0, {1'b0, ALU_HALT}, 11'd0, 11'd0, 16'd0)));
    send_command(make_header(CMD_THREAD_START, 8'd32, .index0(4'd0), .tiles(4'b0100), .thread(3'd0), .row(1'b1)));
    status = '0;
    polls = 0;
    while (status[8] != 1'b1 && polls < 60) begin
      apb_read_value(REG_STATUS, where, status);
      polls++;
    end
    if (status != 32'h0000_0100)
      report_error($sformatf("mimd thread: STATUS reads %h after %0d polls, expected 00000100", status, polls));
    send_command(make_header(CMD_STATUS, 8'd33));
    u_sink.push(make_response(CMD_STATUS, 8'd33) | 128'h40, '1);
    send_command(make_header(CMD_FENCE, 8'd34));
    u_sink.push(make_response(CMD_FENCE, 8'd34), '1);
    send_command(make_header(CMD_STATUS, 8'd35));
    u_sink.push(make_response(CMD_STATUS, 8'd35), '1);
    send_command(make_header(CMD_COL_READ, 8'd36, .count(1), .addr(8'h80), .column(2'd2)));
    u_sink.push(make_response(CMD_COL_READ, 8'd36) | (128'd1 << 96), '1);
    u_sink.push(column_row(32'd0, 32'd400), '1);
    send_command(make_header(CMD_FENCE, 8'd37));
    u_sink.push(make_response(CMD_FENCE, 8'd37), '1);
    drain_links("apb mimd thread");
    apb_expect(0, REG_STATUS, '0, 32'h0, '1, 0, where);
    apb_expect(0, REG_CMDCNT, '0, commands_sent, '1, 0, where);
    apb_expect(0, REG_ERR, '0, 32'h0, '1, 0, where);

    if (long_kernel)
      check_long_kernel();
    if (cmdcnt_carry)
      check_cmdcnt_carry();
  endtask

  // a kernel of 65,536 cycles, then an index write and a thread start that wait for row 0
  task automatic check_long_kernel();
    logic [31:0] status;
    logic [31:0] entry;
    logic [31:0] count;
    int unsigned counted;
    int unsigned started;
    int unsigned polls;
    bit wrong;
    string where;

    where = "long kernel";
    configure_links(0, 9);

    // row 0 PEs put result words at 0xA0
    for (int c = 0; c < 4; c++)
      send_command(make_header(CMD_COL_RESULT, 8'(40 + c), .addr(8'hA0), .lanes(2'b01), .column(c[1:0])));

    // thread 2 sends 0x100 | ID and halts
    send_command(make_header(CMD_KBUF_LOAD, 8'd44, .count(2), .index0(4'd0), .tiles(4'hF), .row(1'b0)));
    u_source.push(kernel_word(make_slot(1, {1'b1, ALU_OR}, ADDR_COL, ADDR_ID, 16'h100)));
    u_source.push(kernel_word(make_slot(0, {1'b0, ALU_HALT}, 11'd0, 11'd0, 16'd0)));

    // every word of row 0's kernel SRAM adds 1 to r1
    send_command(make_header(CMD_KSRAM_WRITE, 8'd45, .count(256), .addr(8'h00), .row(1'b0)));
    for (int i = 0; i < 256; i++)
      u_source.push(kernel_word(make_slot(0, {1'b1, ALU_ADD}, R1, R1, 16'd1)));
    send_command(make_header(CMD_INDEX_WRITE, 8'd46, .index0(4'd0), .row(1'b0), .entry(LONG_ENTRY)));
    send_command(make_header(CMD_FENCE, 8'd47));
    u_sink.push(make_response(CMD_FENCE, 8'd47), '1);
    drain_links("apb long kernel setup");
    counted = commands_sent;

    // the played cycles pass 0xFFFF without a stall
    send_command(make_header(CMD_KERNEL_RUN, 8'd48, .index0(4'd0), .rows(2'b01)));
    u_sink.push(make_response(CMD_KERNEL_RUN, 8'd48) | 128'(LONG_CYCLES), '1);

    // the index write waits for the long kernel, and the next run plays the new entry:
    // 17 more additions, then r1 to COL
    send_command(make_header(CMD_INDEX_WRITE, 8'd49, .index0(4'd0), .row(1'b0), .entry(SHORT_ENTRY)));
    send_command(make_header(CMD_KSRAM_WRITE, 8'd50, .count(1), .addr(8'h81), .row(1'b0)));
    u_source.push(kernel_word(make_slot(1, {1'b1, ALU_ADD}, ADDR_COL, R1, 16'd0)));
    send_command(make_header(CMD_KERNEL_RUN, 8'd51, .index0(4'd0), .rows(2'b01)));
    u_sink.push(make_response(CMD_KERNEL_RUN, 8'd51) | 128'(SHORT_CYCLES), '1);

    // the thread start waits for the short kernel
    send_command(make_header(CMD_THREAD_START, 8'd52, .index0(4'd0), .tiles(4'hF), .thread(3'd2), .row(1'b0)));
    send_command(make_header(CMD_FENCE, 8'd53));
    u_sink.push(make_response(CMD_FENCE, 8'd53), '1);

    // the kernel's word, r1 after 65,553 additions, comes first, then the thread's
    for (int c = 0; c < 4; c++) begin
      send_command(make_header(CMD_COL_READ, 8'(54 + c), .count(2), .addr(8'hA0), .column(c[1:0])));
      u_sink.push(make_response(CMD_COL_READ, 8'(54 + c)) | (128'd2 << 96), '1);
      u_sink.push(column_row(32'd65553, 32'd0), '1);
      u_sink.push(column_row(32'h100 | 32'(c << 3) | 32'd2, 32'd0), '1);
    end
    send_command(make_header(CMD_FENCE, 8'd58));
    u_sink.push(make_response(CMD_FENCE, 8'd58), '1);

    status = '0;
    polls = 0;
    while (status[10] != 1'b1 && polls < 40) begin
      apb_read_value(REG_STATUS, where, status);
      polls++;
    end
    if (status != 32'h0000_0400)
      report_error($sformatf("long kernel: STATUS reads %h after %0d polls, expected row 0 playing", status, polls));

    // while row 0 plays: the old entry, no thread running and no command after the run counted
    started = clk_cycles;
    wrong = 0;
    while (status[10] && !run_over) begin
      apb_read_value(entry_address(0, 4'd0), where, entry);
      apb_read_value(REG_CMDCNT, where, count);
      apb_read_value(REG_STATUS, where, status);
      if (!wrong && clk_cycles - started < LONG_CHECKED
          && (entry != 32'(LONG_ENTRY) || count != counted || status != 32'h0000_0400)) begin
        report_error($sformatf("long kernel: %0d cycles into the kernel IDX0_0 reads %h, CMDCNT %0d, STATUS %h; expected %h, %0d and 00000400",
                               clk_cycles - started, entry, count, status, LONG_ENTRY, counted));
        wrong = 1;
      end
    end
    $display("long kernel: row 0 seen playing for %0d clk cycles", clk_cycles - started);

    drain_links("apb long kernel");
    apb_expect(0, entry_address(0, 4'd0), '0, 32'(SHORT_ENTRY), '1, 0, where);
    apb_expect(0, REG_CMDCNT, '0, commands_sent, '1, 0, where);
    apb_expect(0, REG_STATUS, '0, 32'h0, '1, 0, where);
  endtask

  // CMDCNT past 0xFFFF on commands that complete alone
  task automatic check_cmdcnt_carry();
    string where;
    where = "CMDCNT carry";
    configure_links(0, 8);
    while (commands_sent < CARRY_COMMANDS && !run_over) begin
      u_source.clear(where);
      for (int i = 0; i < MAX_IN_BEATS && commands_sent < CARRY_COMMANDS; i++)
        send_command(make_header(CMD_COL_RESULT, 8'(i), .addr(8'h40), .lanes(2'b01), .column(2'(i))));
      u_source.start(0);
      wait_sent();
    end

    u_source.clear(where);
    send_command(make_header(CMD_FENCE, 8'd38));
    u_sink.push(make_response(CMD_FENCE, 8'd38), '1);
    u_source.start(0);
    drain_links("apb CMDCNT carry");
    apb_expect(0, REG_CMDCNT, '0, commands_sent, '1, 0, where);
  endtask

  initial begin
    read_settings();
    $display("test %s seed %0d clk %0.3f ns pclk %0.3f ns gaps %0d%% stalls %0d%%", test_name, seed,
             clk_period, pclk_period, gap_percent, stall_percent);
    start_clocks();
    fork
      begin
        #(timeout_us * 1000.0);
        report_error($sformatf("timeout after %0d us", timeout_us));
        finish_run();
      end
    join_none
    initial_reset();
    case (test_name)
      "workload": run_workload();
      "cases": run_cases();
      "resets": run_resets();
      "apb": run_apb();
      "meet": run_meet();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    if (u_checker.resets_checked == 0)
      report_error("no reset release was checked");
    $display("COL_READ rate: %0d row beats checked, longest response with net_out_ready high throughout %0d rows",
             u_checker.rows_checked, u_checker.longest_unbroken);
    finish_run();
  end

endmodule
