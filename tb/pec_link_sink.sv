module pec_link_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid,
  input  logic [127:0] data,
  output logic         ready
);

  import pec_pkg::*;
  import pec_tb_pkg::*;

  logic [127:0] expected [0:MAX_OUT_BEATS-1];
  logic [127:0] masks [0:MAX_OUT_BEATS-1];
  logic [127:0] file_words [0:MAX_OUT_BEATS];
  logic [127:0] received_beats [0:MAX_OUT_BEATS-1];
  int unsigned beat_count;
  int unsigned received;
  int unsigned mismatches;
  bit running;
  bit checking;
  string stream_name;

  int unsigned stall_percent;
  int unsigned stall_burst;
  int unsigned stall_left;
  int unsigned random_state;

  bit held;
  logic [127:0] held_data;
  bit reset_seen;

  initial begin
    ready <= 1'b1;
    beat_count = 0;
    received = 0;
    mismatches = 0;
    running = 0;
    checking = 0;
    stream_name = "";
    stall_percent = 0;
    stall_burst = 1;
    stall_left = 0;
    random_state = seed_state(1, 2);
    held = 0;
    held_data = '0;
    reset_seen = 0;
  end

  task automatic clear(input string name);
    beat_count = 0;
    received = 0;
    mismatches = 0;
    running = 0;
    stream_name = name;
  endtask

  task automatic configure(input int unsigned seed, input int unsigned percent, input int unsigned burst);
    random_state = seed_state(seed, 12);
    stall_percent = percent;
    stall_burst = burst == 0 ? 1 : burst;
    stall_left = 0;
  endtask

  task automatic push(input logic [127:0] beat, input logic [127:0] mask);
    if (beat_count >= MAX_OUT_BEATS) begin
      report_error($sformatf("%s: more than %0d outbound beats", stream_name, MAX_OUT_BEATS));
      return;
    end
    expected[beat_count] = beat;
    masks[beat_count] = mask;
    beat_count++;
  endtask

  task automatic read_words(input string path, output int unsigned count, output bit ok);
    int fd;
    ok = 0;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open %s", path));
      return;
    end
    $fclose(fd);
    for (int i = 0; i <= MAX_OUT_BEATS; i++)
      file_words[i] = 'x;
    $readmemh(path, file_words);
    if ($isunknown(file_words[0]) || file_words[0] > 128'(MAX_OUT_BEATS)) begin
      report_error($sformatf("%s: bad beat count %h", path, file_words[0]));
      return;
    end
    count = int'(file_words[0]);
    for (int i = 1; i <= count; i++) begin
      if ($isunknown(file_words[i])) begin
        report_error($sformatf("%s: word %0d missing or unreadable", path, i - 1));
        return;
      end
    end
    ok = 1;
  endtask

  task automatic load(input string out_path, input string mask_path, output bit ok);
    int unsigned count;
    int unsigned mask_count;
    ok = 0;
    read_words(out_path, count, ok);
    if (!ok)
      return;
    if (beat_count + count > MAX_OUT_BEATS) begin
      report_error($sformatf("%s: more than %0d outbound beats", out_path, MAX_OUT_BEATS));
      ok = 0;
      return;
    end
    for (int i = 0; i < count; i++)
      expected[beat_count + i] = file_words[i + 1];
    read_words(mask_path, mask_count, ok);
    if (!ok)
      return;
    if (mask_count != count) begin
      report_error($sformatf("%s has %0d words, %s has %0d", mask_path, mask_count, out_path, count));
      ok = 0;
      return;
    end
    for (int i = 0; i < count; i++)
      masks[beat_count + i] = file_words[i + 1];
    beat_count += count;
  endtask

  task automatic start();
    running = 1;
  endtask

  task automatic hold(input int unsigned cycles);
    stall_left = cycles;
  endtask

  function automatic bit done();
    return received >= beat_count;
  endfunction

  // index of the first response header with this command, or -1
  function automatic int find_response(input logic [3:0] cmd);
    int i;
    i = 0;
    while (i < beat_count) begin
      if (header_cmd(expected[i]) == cmd)
        return i;
      if (header_cmd(expected[i]) == CMD_COL_READ)
        i += header_count(expected[i]);
      i++;
    end
    return -1;
  endfunction

  always @(negedge rst_n)
    reset_seen = 1;

  always @(posedge clk) begin
    bit took;
    logic [127:0] difference;

    // held beats stay steady; a reset in between lets the cluster drop them
    if (checking && held && rst_n && !reset_seen) begin
      if (valid !== 1'b1)
        report_error($sformatf("case %s: net_out_valid fell before beat %0d was taken (data %h)",
                               stream_name, received, held_data));
      else if (data !== held_data)
        report_error($sformatf("case %s: net_out_data changed while beat %0d was held: was %h, now %h",
                               stream_name, received, held_data, data));
    end
    if (checking && rst_n && !reset_seen) begin
      if ($isunknown(valid))
        report_error("net_out_valid is unknown");
      else if (valid && $isunknown(data))
        report_error($sformatf("net_out_data is unknown while valid: %h", data));
    end

    took = valid === 1'b1 && ready === 1'b1 && rst_n && !reset_seen;
    if (took && checking) begin
      if (!running || received >= beat_count) begin
        report_error($sformatf("case %s: unexpected outbound beat %0d: %h", stream_name, received, data));
      end else begin
        difference = (data ^ expected[received]) & masks[received];
        received_beats[received] = data;
        if (difference != 0 || $isunknown(data & masks[received])) begin
          mismatches++;
          report_error($sformatf("case %s: outbound beat %0d mismatch\n  expected %h\n  got      %h\n  mask     %h\n  differ   %h",
                                 stream_name, received, expected[received], data, masks[received], difference));
        end
      end
      received++;
    end

    held = took ? 1'b0 : (valid === 1'b1 && ready !== 1'b1);
    held_data = data;
    if (!rst_n || reset_seen)
      held = 0;
    reset_seen = 0;

    if (stall_left > 0) begin
      stall_left--;
      ready <= 1'b0;
    end else if (next_random(random_state) % 100 < stall_percent) begin
      stall_left = next_random(random_state) % stall_burst;
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

endmodule
