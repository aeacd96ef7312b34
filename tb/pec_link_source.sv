module pec_link_source (
  input  logic         clk,
  input  logic         ready,
  output logic         valid,
  output logic [127:0] data
);

  import pec_pkg::*;
  import pec_tb_pkg::*;

  logic [127:0] beats [0:MAX_IN_BEATS-1];
  logic [127:0] file_words [0:MAX_IN_BEATS];
  int unsigned beat_count;
  int unsigned taken;
  bit running;
  bit keep_first;
  int unsigned gap_percent;
  int unsigned gap_burst;
  int unsigned gap_left;
  int unsigned random_state;
  int unsigned headers_taken;
  int unsigned payload_left;
  string stream_name;

  initial begin
    valid <= 1'b0;
    data <= '0;
    beat_count = 0;
    taken = 0;
    running = 0;
    keep_first = 0;
    gap_percent = 0;
    gap_burst = 1;
    gap_left = 0;
    random_state = seed_state(1, 1);
    headers_taken = 0;
    payload_left = 0;
    stream_name = "";
  end

  task automatic clear(input string name);
    beat_count = 0;
    taken = 0;
    headers_taken = 0;
    payload_left = 0;
    running = 0;
    gap_left = 0;
    stream_name = name;
    valid <= 1'b0;
  endtask

  task automatic configure(input int unsigned seed, input int unsigned percent, input int unsigned burst);
    random_state = seed_state(seed, 11);
    gap_percent = percent;
    gap_burst = burst == 0 ? 1 : burst;
  endtask

  task automatic push(input logic [127:0] beat);
    if (beat_count >= MAX_IN_BEATS) begin
      report_error($sformatf("%s: more than %0d inbound beats", stream_name, MAX_IN_BEATS));
      return;
    end
    beats[beat_count] = beat;
    beat_count++;
  endtask

  // returns 0 when the file is missing or malformed
  task automatic load(input string path, output bit ok);
    int fd;
    int unsigned count;
    ok = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open %s", path));
      return;
    end
    $fclose(fd);
    for (int i = 0; i <= MAX_IN_BEATS; i++)
      file_words[i] = 'x;
    $readmemh(path, file_words);
    if ($isunknown(file_words[0]) || file_words[0] > 128'(MAX_IN_BEATS)) begin
      report_error($sformatf("%s: bad beat count %h", path, file_words[0]));
      return;
    end
    count = int'(file_words[0]);
    for (int i = 1; i <= count; i++) begin
      if ($isunknown(file_words[i])) begin
        report_error($sformatf("%s: beat %0d missing or unreadable", path, i - 1));
        return;
      end
      push(file_words[i]);
    end
    ok = 1;
  endtask

  // the first beat is offered at once and held, without a gap
  task automatic start(input bit offer_first);
    running = 1;
    keep_first = offer_first;
    if (offer_first && taken < beat_count) begin
      valid <= 1'b1;
      data <= beats[taken];
    end
  endtask

  function automatic bit done();
    return taken >= beat_count;
  endfunction

  function automatic logic [127:0] idle_data();
    logic [127:0] word;
    for (int i = 0; i < 4; i++)
      word[32*i +: 32] = next_random(random_state);
    return word;
  endfunction

  always @(posedge clk) begin
    bit took;
    took = valid === 1'b1 && ready === 1'b1;

    if (took) begin
      if (payload_left > 0) begin
        payload_left--;
      end else begin
        headers_taken++;
        if (has_payload(header_cmd(data)))
          payload_left = header_count(data);
      end
      taken++;
      keep_first = 0;
    end

    if (!running || taken >= beat_count) begin
      valid <= 1'b0;
      data <= idle_data();
    end else if (took || !valid) begin
      if (gap_left > 0) begin
        gap_left--;
        valid <= 1'b0;
        data <= idle_data();
      end else if (!keep_first && next_random(random_state) % 100 < gap_percent) begin
        gap_left = next_random(random_state) % gap_burst;
        valid <= 1'b0;
        data <= idle_data();
      end else begin
        valid <= 1'b1;
        data <= beats[taken];
      end
    end
  end

endmodule
