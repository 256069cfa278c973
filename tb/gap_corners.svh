  // GAP CORNERS
  localparam int STEP_DESPREAD = 1;
  localparam int STEP_HOLD = 2;
  localparam int STEP_RUN = 3;
  localparam int STEP_WRITE = 4;
  localparam int STEP_DUMP = 5;
  localparam int STEP_TRACK = 6;
  localparam int STEP_RELEASES = 7;
  localparam int PAIRS = 'h100;              // two despreads before each corr.run

  localparam int KIND_OVERRUN = 1;
  localparam int KIND_STOP = 2;
  localparam int KIND_FLUSH = 3;

  localparam logic [31:0] RATE_SLOW = 32'h0100_0000;   // 256 samples a chip, epoch far away
  localparam logic [31:0] RATE_FAST = 32'h1000_0000;   // 16 samples a chip, two words
  localparam logic [31:0] CA_INIT = 32'h0000_03EC;
  localparam logic [31:0] L5_INIT = 32'h0000_0E5A;
  localparam realtime STEP_TIMEOUT = 200000.0;
  localparam int BUFFER_WORDS = 512;

  logic [31:0] corner_rx [$];
  int          corner_rx_taken = 0;
  logic [31:0] corner_tx [$];
  int          corner_first [$];       // first word of each whole packet
  int          corner_open = -1;       // first word of the packet on its way
  bit          corner_tx_hold = 0;
  int          corner_from = 0;        // first packet of the scenario
  int          words_pushed = 0;       // sample words since the core reset
  int          samples_before = 0;     // samples of earlier scenarios
  realtime     step_timeout = STEP_TIMEOUT;
  int          item_number;
  string       item_failure;

  task automatic corner_host_port();
    forever begin
      @(posedge host_clk);
      if (!host_rst_n) begin
        corner_open = -1;
      end
      if (host_rx_valid && host_rx_ready) begin
        corner_rx_taken++;
        host_rx_valid = 1'b0;
      end
      if (host_tx_valid && host_tx_ready) begin
        corner_tx.push_back(host_tx_data);
        if (corner_open < 0) begin
          corner_open = corner_tx.size() - 1;
        end
        if (corner_tx.size() == corner_open + 1 + int'(corner_tx[corner_open][27:16])) begin
          corner_first.push_back(corner_open);
          corner_open = -1;
        end
      end

      #(DRIVE_DELAY);
      if (!host_rx_valid && corner_rx.size() > 0) begin
        host_rx_data = corner_rx.pop_front();
        host_rx_valid = 1'b1;
      end
      host_tx_ready = !corner_tx_hold;
    end
  endtask

  // ITEM VERDICTS
  function automatic void item_begin(input int number);
    item_number = number;
    item_failure = "";
    note($sformatf("item %0d begins", number));
  endfunction

  function automatic void expect_true(input string what, input bit condition);
    if (!condition) begin
      item_failure = item_failure == "" ? what : {item_failure, "; ", what};
    end
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    expect_true($sformatf("%s is %0d (%08h), expected %0d (%08h)", what, seen, seen, wanted, wanted), seen === wanted);
  endfunction

  function automatic void item_end();
    if (item_failure == "") begin
      $display("ITEM %0d PASS", item_number);
    end else begin
      $display("ITEM %0d FAIL: %s", item_number, item_failure);
      fail($sformatf("item %0d: %s", item_number, item_failure));
    end
  endfunction

  // HOST PACKETS
  task automatic host_send(input logic [31:0] words [$]);
    int target = corner_rx_taken + corner_rx.size() + words.size();
    realtime limit = $realtime + STEP_TIMEOUT;
    foreach (words[i]) begin
      corner_rx.push_back(words[i]);
    end
    while (corner_rx_taken < target && $realtime < limit) begin
      #(HOST_PERIOD);
    end
    if (corner_rx_taken < target) begin
      expect_true("host_rx did not take a packet", 1'b0);
      corner_rx.delete();
    end
  endtask

  function automatic int find_packet(input logic [31:0] header, input int from);
    for (int i = from; i < corner_first.size(); i++) begin
      if (corner_tx[corner_first[i]] == header) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic wait_packet(input logic [31:0] header, input int from, output int found);
    realtime limit = $realtime + STEP_TIMEOUT;
    found = find_packet(header, from);
    while (found < 0 && $realtime < limit) begin
      #(100.0);
      found = find_packet(header, from);
    end
    if (found < 0) begin
      expect_true($sformatf("no packet %08h within %0.0f ns", header, STEP_TIMEOUT), 1'b0);
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] values [$]);
    logic [31:0] words [$];
    words.push_back({4'h1, 12'(values.size()), address});
    foreach (values[i]) begin
      words.push_back(values[i]);
    end
    host_send(words);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    int from = corner_first.size();
    int found;
    host_send('{{4'h2, 12'd1, address}});
    wait_packet({4'h8, 12'd1, address}, from, found);
    value = found < 0 ? 32'hDEAD_DEAD : corner_tx[corner_first[found] + 1];
  endtask

  task automatic channel_read(input int channel, input int field, output logic [31:0] value);
    reg_read(16'(16'h100 + 16 * channel + field), value);
  endtask

  // STEPS PROGRAM
  // A command is answered by the report {command, rd, count} at 0x300 plus
  // the channel (or the mask).
  task automatic step(input int op, input int channel, input int argument, input logic [31:0] extra [$],
                      output logic [31:0] count);
    logic [31:0] command = {4'(op), 4'h0, 8'(channel), 16'(argument)};
    logic [31:0] words [$];
    int from = corner_first.size();
    int found = -1;
    realtime limit;
    words.push_back({4'h7, 12'(1 + extra.size()), 16'h0});
    words.push_back(command);
    foreach (extra[i]) begin
      words.push_back(extra[i]);
    end
    host_send(words);
    limit = $realtime + step_timeout;
    while (found < 0 && $realtime < limit) begin
      #(100.0);
      for (int i = from; i < corner_first.size() && found < 0; i++) begin
        if (corner_tx[corner_first[i]] == {16'hA003, 16'(16'h300 + channel)} && corner_tx[corner_first[i] + 1] == command) begin
          found = i;
        end
      end
    end
    if (found < 0) begin
      expect_true($sformatf("step %08h not answered within %0.0f ns", command, step_timeout), 1'b0);
      count = 32'hDEAD_DEAD;
    end else begin
      count = corner_tx[corner_first[found] + 3];
    end
  endtask

  task automatic step_plain(input int op, input int channel, input int argument);
    logic [31:0] count;
    step(op, channel, argument, '{}, count);
  endtask

  task automatic read_slot(input int channel, input int slot, output logic [31:0] words [16]);
    logic [31:0] command = {4'(STEP_DUMP), 4'h0, 8'(channel), 16'(slot)};
    int from = corner_first.size();
    int found;
    host_send('{{4'h7, 12'd1, 16'h0}, command});
    wait_packet({16'hA010, 16'(16'h400 + 16 * slot + channel)}, from, found);
    foreach (words[i]) begin
      words[i] = found < 0 ? 32'hDEAD_DEAD : corner_tx[corner_first[found] + 1 + i];
    end
  endtask

  // SAMPLES
  task automatic push_words(input int count);
    repeat (8 * count) begin
      smp_bytes.push_back(8'(random_word()));
    end
    words_pushed += count;
  endtask

  // The last word is complete on the edge of its last sample. Eight more
  // edges keep the next stop or reset clear of it.
  task automatic samples_done();
    while (smp_next < smp_bytes.size()) begin
      @(posedge smp_clk);
    end
    repeat (8) begin
      @(posedge smp_clk);
    end
    #(200.0);
  endtask

  // EVENTS
  task automatic stop_clock(input int domain, input realtime length);
    int index;
    event_time.push_back($realtime);
    event_kind.push_back(domain == CORE ? CORE_STOP : SMP_STOP);
    event_length.push_back(length);
    index = event_time.size() - 1;
    play_stop(index, domain);
  endtask

  task automatic reset_samples(input realtime length);
    int index;
    event_time.push_back($realtime);
    event_kind.push_back(SMP_RESET);
    event_length.push_back(length);
    index = event_time.size() - 1;
    play_reset(index, SMP);
  endtask

  // SCENARIO START
  task automatic corner_start();
    samples_done();
    corner_tx_hold = 1'b0;
    #(2000.0);
    corner_rx.delete();
    host_rx_valid = 1'b0;
    set_reset(CORE, 1'b0);
    set_reset(SMP, 1'b0);
    set_reset(HOST, 1'b0);
    #(RESET_MIN_NS + 75.0);
    set_reset(CORE, 1'b1);
    set_reset(SMP, 1'b1);
    set_reset(HOST, 1'b1);
    #(1000.0);
    corner_open = -1;
    corner_from = corner_first.size();
    words_pushed = 0;
    samples_before = smp_bytes.size();
    host_send(rx_words);
  endtask

  // STATUS[3 + band] shows the band's gap held
  task automatic wait_gap_held(input int band);
    logic [31:0] value = 0;
    realtime limit = $realtime + STEP_TIMEOUT;
    while (!value[3 + band] && $realtime < limit) begin
      reg_read(16'h0002, value);
    end
    expect_true($sformatf("STATUS never showed the %s gap held", band ? "L5" : "L1"), value[3 + band]);
  endtask

  task automatic core_start();
    reg_write(16'h0001, '{32'h1});
  endtask

  // An L1 channel (0 to 3) takes C/A, an L5 channel its own code. With
  // CODE_CHIP = L - D and CODE_FRAC = 0, RATE_FAST puts the epoch 2 D words
  // after the start word.
  task automatic channel_setup(input int channel, input int start, input logic [31:0] chip,
                               input logic [31:0] fraction, input logic [31:0] rate);
    bit l5 = channel >= 4;
    reg_write(16'(16'h100 + 16 * channel),
              '{l5 ? 32'h3 : 32'h1, 32'h0, 32'h0, rate, fraction, chip, l5 ? L5_INIT : CA_INIT, 32'h0, 32'(start)});
  endtask

  // GAP records of the scenario, in order
  function automatic void scenario_records(output logic [31:0] word0 [$], output logic [31:0] word1 [$]);
    word0.delete();
    word1.delete();
    for (int i = corner_from; i < corner_first.size(); i++) begin
      if (corner_tx[corner_first[i]][31:28] == 4'hB) begin
        word0.push_back(corner_tx[corner_first[i] + 1]);
        word1.push_back(corner_tx[corner_first[i] + 2]);
      end
    end
  endfunction

  function automatic logic [31:0] gap_word(input int kind, input int band, input int lost);
    return {4'(kind), 3'b000, 1'(band), 24'(lost)};
  endfunction

  function automatic string gap_text(input logic [31:0] word0 [$], input logic [31:0] word1 [$]);
    string text = "";
    foreach (word0[i]) begin
      text = {text, $sformatf(" {%0d, %s, %0d} at %0d", word0[i][31:28], word0[i][24] ? "L5" : "L1",
                              word0[i][23:0], word1[i])};
    end
    return text == "" ? " none" : text;
  endfunction

  // Records of one band must be exactly the list given.
  function automatic void expect_band_records(input int band, input logic [31:0] wanted0 [$], input logic [31:0] wanted1 [$]);
    logic [31:0] word0 [$];
    logic [31:0] word1 [$];
    logic [31:0] band0 [$];
    logic [31:0] band1 [$];
    bit same;
    scenario_records(word0, word1);
    foreach (word0[i]) begin
      if (word0[i][24] == 1'(band)) begin
        band0.push_back(word0[i]);
        band1.push_back(word1[i]);
      end
    end
    same = band0.size() == wanted0.size();
    foreach (band0[i]) begin
      if (same && (band0[i] !== wanted0[i] || band1[i] !== wanted1[i])) begin
        same = 1'b0;
      end
    end
    expect_true($sformatf("%s records%s, expected%s", band ? "L5" : "L1", gap_text(band0, band1),
                          gap_text(wanted0, wanted1)), same);
  endfunction

  // Waits until the scenario has given COUNT records of the band
  task automatic wait_records(input int band, input int count);
    logic [31:0] word0 [$];
    logic [31:0] word1 [$];
    int seen = 0;
    realtime limit = $realtime + STEP_TIMEOUT;
    while (seen < count && $realtime < limit) begin
      #(100.0);
      scenario_records(word0, word1);
      seen = 0;
      foreach (word0[i]) begin
        seen += int'(word0[i][24] == 1'(band));
      end
    end
    expect_true($sformatf("%0d of %0d %s records within %0.0f ns", seen, count, band ? "L5" : "L1", STEP_TIMEOUT),
                seen >= count);
  endtask

  // SAMPLE STOP INSIDE A CORE STOP
  task automatic item_stop_in_core_stop();
    logic [31:0] value;
    item_begin(1);
    corner_start();
    channel_setup(0, 0, 32'd0, 32'd0, RATE_SLOW);
    channel_setup(4, 0, 32'd0, 32'd0, RATE_SLOW);
    core_start();
    push_words(10);
    samples_done();
    step_plain(STEP_DESPREAD, 0, 8);
    step_plain(STEP_DESPREAD, 4, 8);

    fork
      stop_clock(CORE, 3000.0);
      begin
        wait (core_stop_ack);
        #(100.0);
        stop_clock(SMP, 300.0);
      end
    join

    push_words(4);
    samples_done();
    step_plain(STEP_DESPREAD, 0, 20);
    step_plain(STEP_DESPREAD, 4, 20);
    #(2000.0);
    expect_band_records(0, '{gap_word(KIND_STOP, 0, 0)}, '{32'd10});
    expect_band_records(1, '{gap_word(KIND_STOP, 1, 0)}, '{32'd10});
    channel_read(0, 9, value);
    expect_equal("channel 0 STATUS[2:0]", value[2:0], 3'b110);
    channel_read(0, 8, value);
    expect_equal("channel 0 SAMPLE_PTR", value, 32'd10);
    channel_read(4, 9, value);
    expect_equal("channel 4 STATUS[2:0]", value[2:0], 3'b110);
    item_end();
  endtask

  // EPOCH INSIDE A WORD AND THE OVERRUN
  // The epoch falls after sample 5 of word 3, so the channel is held on that
  // word and the buffer keeps words 3 to 514.
  task automatic item_epoch_word_overrun();
    localparam int START = 3;
    localparam int BEYOND = 6;
    logic [31:0] value;
    logic [31:0] count;
    int found;
    item_begin(2);
    corner_start();
    channel_setup(0, START, 32'd1022, 32'hB000_0000, RATE_FAST);
    core_start();
    push_words(START + 1);
    samples_done();
    step_plain(STEP_HOLD, 0, 0);
    channel_read(0, 9, value);
    expect_equal("channel 0 STATUS[7:0] at the epoch", value[7:0], 8'h55);
    channel_read(0, 8, value);
    expect_equal("channel 0 SAMPLE_PTR at the epoch", value, START);

    push_words(BUFFER_WORDS + BEYOND - 1);
    samples_done();
    reg_read(16'h0004, value);
    note($sformatf("item 2: L1 word count %0d with the buffer full", value));

    step_plain(STEP_RUN, 0, 0);
    step(STEP_DESPREAD, 0, 1, '{}, count);
    step_plain(STEP_HOLD, 0, 0);
    wait_packet(32'hB002_0000, corner_from, found);
    expect_band_records(0, '{gap_word(KIND_OVERRUN, 0, BEYOND)}, '{START + BUFFER_WORDS + BEYOND});
    item_end();
  endtask

  // FLUSH WHILE L1 DROPS THE WORDS OF AN OVERRUN
  // Channel 0 is held at its epoch on word 8, and L5 has no channel. The
  // words dropped before the flush give an overrun record ahead of it.
  task automatic item_flush_in_overrun();
    localparam int HELD = 8;
    localparam int BEYOND = 49;
    localparam int TOTAL = HELD + BUFFER_WORDS + BEYOND;
    logic [31:0] value;
    logic [31:0] word0 [$];
    logic [31:0] word1 [$];
    item_begin(3);
    corner_start();
    channel_setup(0, 0, 32'd1019, 32'd0, RATE_FAST);
    core_start();
    push_words(HELD + 1);
    samples_done();
    step_plain(STEP_HOLD, 0, 0);
    channel_read(0, 8, value);
    expect_equal("channel 0 SAMPLE_PTR at the epoch", value, HELD);

    push_words(TOTAL - HELD - 1);
    samples_done();
    reset_samples(250.0);
    #(3000.0);
    reg_read(16'h0004, value);
    expect_equal("L1 word count after the flush", value, TOTAL);
    reg_read(16'h0005, value);
    expect_equal("L5 word count after the flush", value, TOTAL);

    // The channel is disabled, so that L1 releases every word.
    reg_write(16'h100, '{32'h0});
    push_words(100);
    samples_done();
    reg_read(16'h0004, value);
    expect_equal("L1 word count 100 words after the flush", value, TOTAL + 100);
    reg_read(16'h0005, value);
    expect_equal("L5 word count 100 words after the flush", value, TOTAL + 100);

    expect_band_records(0, '{gap_word(KIND_OVERRUN, 0, BEYOND), gap_word(KIND_FLUSH, 0, 0)}, '{TOTAL, TOTAL});
    expect_band_records(1, '{gap_word(KIND_FLUSH, 1, 0)}, '{TOTAL});
    item_end();
  endtask

  // CHANNELS THAT KEEP UP AFTER AN OVERRUN
  // Channel 0 is held at its epoch on word 4 while the samples run on at the
  // ADC rate, and channel 1 follows them to word 500. From word 536 on, the
  // steps program despreads both in turn to the end of the samples and
  // releases them from every gap. They keep up, so only the first overrun
  // loses words.
  task automatic item_overrun_ends();
    localparam int HELD = 4;
    localparam int TOTAL = 1100;
    localparam int LIMIT = 1060;
    localparam int LOST_LIMIT = 64;     // the words completed until the release reaches the buffer
    logic [31:0] value;
    logic [31:0] rounds;
    logic [31:0] word0 [$];
    logic [31:0] word1 [$];
    item_begin(4);
    corner_start();
    channel_setup(0, 0, 32'd1021, 32'd0, RATE_FAST);
    channel_setup(1, 0, 32'd0, 32'd0, RATE_SLOW);
    core_start();
    push_words(HELD + 1);
    samples_done();
    step_plain(STEP_HOLD, 0, 0);
    push_words(TOTAL - HELD - 1);
    step_plain(STEP_DESPREAD, 1, 1000);
    wait (smp_next - samples_before >= 8 * (HELD + BUFFER_WORDS + 20));
    step_timeout = 1000000.0;
    step(STEP_TRACK, 8'b0000_0011, 0, '{32'(LIMIT)}, rounds);
    step_timeout = STEP_TIMEOUT;
    samples_done();
    scenario_records(word0, word1);
    note($sformatf("item 4: %0d release rounds, records%s", rounds, gap_text(word0, word1)));
    expect_true($sformatf("records%s and %0d release rounds, expected one overrun record of at most %0d words and one round",
                          gap_text(word0, word1), rounds, LOST_LIMIT),
                rounds == 1 && word0.size() == 1 && word0[0][31:24] == 8'h10 && word0[0][23:0] <= LOST_LIMIT);
    item_end();
  endtask

  // STOP RECORDS BEHIND A STALLED host_tx
  task automatic item_stops_behind_tx();
    logic [31:0] wanted0 [$];
    logic [31:0] wanted1 [$];
    item_begin(6);
    corner_start();
    corner_tx_hold = 1'b1;
    for (int stop = 0; stop < 8; stop++) begin
      push_words(5);
      samples_done();
      stop_clock(SMP, 300.0);
      wanted0.push_back(gap_word(KIND_STOP, 0, 0));
      wanted1.push_back(32'(5 * (stop + 1)));
    end
    push_words(5);
    samples_done();
    #(2000.0);
    corner_tx_hold = 1'b0;
    #(5000.0);
    expect_band_records(0, wanted0, wanted1);
    foreach (wanted0[i]) begin
      wanted0[i][24] = 1'b1;
    end
    expect_band_records(1, wanted0, wanted1);
    item_end();
  endtask

  // STAMP OF A GAP DUMP
  // Channel 0 despreads word 0 and is moved to word 4 by a SAMPLE_PTR write.
  // Channel 1 despreads words 0 and 1 and is released from the flush right
  // after the despread that hands over its dump.
  task automatic item_gap_dump_stamp();
    logic [31:0] dump [16];
    logic [31:0] count;
    item_begin(8);
    corner_start();
    channel_setup(0, 0, 32'd0, 32'd0, RATE_SLOW);
    channel_setup(1, 0, 32'd0, 32'd0, RATE_SLOW);
    core_start();
    push_words(6);
    samples_done();
    step_plain(STEP_DESPREAD, 0, 2);
    step(STEP_WRITE, 0, 8 << 8, '{32'd4}, count);
    step_plain(STEP_DESPREAD, 1, 4);

    reset_samples(250.0);
    #(3000.0);
    step_plain(STEP_HOLD, 0, 0);
    step_plain(STEP_RELEASES, 1, 1);

    read_slot(0, 0, dump);
    expect_equal("channel 0 dump word 10", dump[10], 32'd0);
    expect_equal("channel 0 dump word 11", dump[11], 32'h0001_0008);
    expect_equal("channel 0 dump word 15", dump[15], 32'd2);
    read_slot(1, 0, dump);
    expect_equal("channel 1 dump word 10", dump[10], 32'd1);
    expect_equal("channel 1 dump word 11", dump[11], 32'h0001_0108);
    expect_equal("channel 1 dump word 15", dump[15], 32'd4);

    // A pair and its corr.run take about 86 ns, so the attempts step across
    // one pass of the loop.
    for (int attempt = 0; attempt < 8; attempt++) begin
      flush_in_releases(attempt, 880.0 + 11.0 * attempt);
    end
    item_end();
  endtask

  // A channel well behind the writer runs despread pairs with corr.run after
  // each, and the flush falls at a different point of the loop in every
  // attempt. Each attempt takes a channel of its own, so that a slot does
  // not show the dump of an earlier attempt. The gap dump holds the
  // despreads from word 0, so its last sample is in word (despreads - 1) / 2.
  task automatic flush_in_releases(input int channel, input realtime delay);
    logic [31:0] dump [16];
    logic [31:0] count;
    bit answered = 0;
    corner_start();
    channel_setup(channel, 0, 32'd0, 32'd0, RATE_SLOW);
    core_start();
    push_words(40);
    samples_done();
    fork
      begin
        step(STEP_RELEASES, channel, PAIRS + 30, '{}, count);
        answered = 1'b1;
      end
    join_none
    #(delay);
    reset_samples(250.0);
    #(1000.0);
    push_words(40);
    samples_done();
    wait (answered);
    read_slot(channel, 0, dump);
    note($sformatf("item 8: flush %0.0f ns into the loop, channel %0d dump words 10, 11, 15: %0d %08h %0d",
                   delay, channel, dump[10], dump[11], dump[15]));
    if (dump[11][16] && dump[11][11:8] == 4'(channel) && dump[15] > 1 && dump[15] < 60) begin
      expect_equal($sformatf("channel %0d gap dump word 10 after %0d despreads", channel, dump[15]),
                   dump[10], (dump[15] - 1) >> 1);
    end else begin
      expect_true($sformatf("channel %0d has no gap dump from the flush %0.0f ns into the loop (words 11 and 15 %08h %0d)",
                            channel, delay, dump[11], dump[15]), 1'b0);
    end
  endtask

  // RELEASE FROM A FLUSH WHILE THE SAMPLE SIDE IS IN RESET
  // The reset is long enough for the gap steps and one more despread to run
  // inside it, and that despread must wait for the stream.
  task automatic item_release_in_reset();
    logic [31:0] value;
    logic [31:0] count;
    bit answered = 0;
    item_begin(9);
    corner_start();
    channel_setup(0, 0, 32'd0, 32'd0, RATE_SLOW);
    core_start();
    push_words(2);
    samples_done();
    step_plain(STEP_RELEASES, 0, PAIRS + 2);
    fork
      reset_samples(6000.0);
      begin
        #(1000.0);
        step_plain(STEP_RELEASES, 0, PAIRS + 1);
        channel_read(0, 9, value);
        expect_equal("channel 0 STATUS[3:0] after the release", value[3:0], 4'b0100);
        fork
          begin
            step(STEP_DESPREAD, 0, 1, '{}, count);
            answered = 1'b1;
          end
        join_none
        #(1500.0);
        expect_true("the despread after the release was answered while the sample side was in reset", !answered);
      end
    join
    #(1000.0);
    push_words(2);
    samples_done();
    #(1000.0);
    expect_true("the despread after the release was not answered once the stream reopened", answered);
    channel_read(0, 9, value);
    expect_equal("channel 0 STATUS[7:0] after the reset", value[7:0], 8'h44);
    channel_read(0, 8, value);
    expect_equal("channel 0 SAMPLE_PTR after the reset", value, 32'd2);
    item_end();
  endtask

  // STOP WHILE L1 DROPS THE WORDS OF AN OVERRUN
  task automatic item_stop_in_overrun();
    localparam int HELD = 8;
    localparam int BEYOND = 44;
    localparam int TOTAL = HELD + BUFFER_WORDS + BEYOND;
    logic [31:0] value;
    item_begin(10);
    corner_start();
    channel_setup(0, 0, 32'd1019, 32'd0, RATE_FAST);
    core_start();
    push_words(HELD + 1);
    samples_done();
    step_plain(STEP_HOLD, 0, 0);
    push_words(TOTAL - HELD - 1);
    samples_done();
    stop_clock(SMP, 300.0);
    #(1000.0);

    // Release from the epoch and from every gap met
    step_plain(STEP_RUN, 0, 0);
    for (int round = 0; round < 3; round++) begin
      step_plain(STEP_HOLD, 0, 0);
      wait_gap_held(0);
      step_plain(STEP_RUN, 0, 0);
      channel_read(0, 8, value);
      if (value >= TOTAL) begin
        break;
      end
    end
    expect_equal("channel 0 SAMPLE_PTR after the releases", value, TOTAL);
    expect_band_records(0, '{gap_word(KIND_OVERRUN, 0, BEYOND), gap_word(KIND_STOP, 0, 0)}, '{TOTAL, TOTAL});
    expect_band_records(1, '{gap_word(KIND_STOP, 1, 0)}, '{TOTAL});
    item_end();
  endtask

  // TWO FLUSHES BEHIND A FULL RECORD QUEUE
  // host_tx is held low until stops have filled both record queues, so the
  // stop that follows waits undeclared and the words behind it are lost at
  // the flush. Between the two flushes a second stop waits in the same way.
  // Both flushes owe their records, so their lost words add up.
  task automatic item_flushes_behind_tx();
    localparam int STOPS = 20;
    localparam int EACH = 5;
    localparam int BETWEEN = 7;
    localparam int BEHIND = 3;
    localparam int FIRST = EACH * (STOPS + 1);
    localparam int TOTAL = FIRST + BETWEEN + BEHIND;
    logic [31:0] word0 [$];
    logic [31:0] word1 [$];
    logic [31:0] value;
    int          declared [2];
    item_begin(14);
    corner_start();
    corner_tx_hold = 1'b1;
    for (int stop = 0; stop < STOPS; stop++) begin
      push_words(EACH);
      samples_done();
      stop_clock(SMP, 300.0);
    end
    push_words(EACH);
    samples_done();
    reset_samples(250.0);
    #(3000.0);

    push_words(BETWEEN);
    samples_done();
    stop_clock(SMP, 300.0);
    #(1000.0);
    push_words(BEHIND);
    samples_done();
    reset_samples(250.0);
    #(3000.0);
    corner_tx_hold = 1'b0;
    #(10000.0);

    // Stop records that found room come first
    scenario_records(word0, word1);
    declared = '{0, 0};
    foreach (word0[i]) begin
      if (word0[i][31:28] == 4'(KIND_STOP)) begin
        declared[word0[i][24]]++;
      end
    end
    for (int band = 0; band < 2; band++) begin
      logic [31:0] wanted0 [$];
      logic [31:0] wanted1 [$];
      expect_true($sformatf("%0d of %0d stops of band %0d declared, so the queue never filled", declared[band],
                            STOPS, band), declared[band] < STOPS);
      for (int stop = 0; stop < declared[band]; stop++) begin
        wanted0.push_back(gap_word(KIND_STOP, band, 0));
        wanted1.push_back(32'(EACH * (stop + 1)));
      end
      wanted0.push_back(gap_word(KIND_OVERRUN, band, FIRST - EACH * (declared[band] + 1) + BEHIND));
      wanted1.push_back(TOTAL);
      wanted0.push_back(gap_word(KIND_FLUSH, band, 0));
      wanted1.push_back(TOTAL);
      expect_band_records(band, wanted0, wanted1);
    end
    reg_read(16'h0004, value);
    expect_equal("L1 word count", value, TOTAL);
    item_end();
  endtask

  // SECOND STOP BEHIND A MARKED CHANNEL
  // Channel 6 is enabled at SAMPLE_PTR 200 and never despread, so the
  // release pointer passes every L5 gap but the channel stays marked. The
  // first L5 stop gap can't retire, and the second is declared only once the
  // channel is disabled. L1 has no channel and declares both at once.
  task automatic item_stop_behind_marked();
    localparam int EACH = 5;
    item_begin(15);
    corner_start();
    channel_setup(6, 200, 32'd0, 32'd0, RATE_SLOW);
    for (int stop = 0; stop < 2; stop++) begin
      push_words(EACH);
      samples_done();
      stop_clock(SMP, 300.0);
      #(1000.0);
    end
    push_words(EACH);
    samples_done();
    #(3000.0);
    expect_band_records(0, '{gap_word(KIND_STOP, 0, 0), gap_word(KIND_STOP, 0, 0)}, '{EACH, 2 * EACH});
    expect_band_records(1, '{gap_word(KIND_STOP, 1, 0)}, '{EACH});

    reg_write(16'h160, '{32'h0});
    #(3000.0);
    expect_band_records(1, '{gap_word(KIND_STOP, 1, 0), gap_word(KIND_STOP, 1, 0)}, '{EACH, 2 * EACH});
    item_end();
  endtask

  // STOP WHILE THE SECOND STOP GAP WAITS
  // Channels 3 and 7 are enabled at SAMPLE_PTR 200 and never despread, so
  // the first stop gap of each band can't retire and the second waits for
  // the core side with the words behind it unseen. Channels 0 and 4 follow
  // the writer. They stop at the second gap without despreading into it,
  // because a channel held there before the gap is declared would keep the
  // first gap from retiring.
  task automatic item_stop_behind_waiting_gap();
    localparam int EACH = 6;
    localparam realtime LONG_STOP = 16000.0;
    logic [31:0] value;
    bit          answered = 0;
    bit          answered_stopped;
    item_begin(16);
    corner_start();
    channel_setup(3, 200, 32'd0, 32'd0, RATE_SLOW);
    channel_setup(7, 200, 32'd0, 32'd0, RATE_SLOW);
    channel_setup(0, 0, 32'd0, 32'd0, RATE_SLOW);
    channel_setup(4, 0, 32'd0, 32'd0, RATE_SLOW);
    core_start();

    // First stop, declared
    push_words(EACH);
    samples_done();
    stop_clock(SMP, 300.0);
    #(1000.0);
    for (int channel = 0; channel < 8; channel += 4) begin
      step_plain(STEP_HOLD, channel, 0);
    end
    wait_gap_held(0);
    wait_gap_held(1);
    for (int channel = 0; channel < 8; channel += 4) begin
      step_plain(STEP_RUN, channel, 0);
    end

    // Second stop, waiting behind the first
    push_words(EACH);
    samples_done();
    stop_clock(SMP, 300.0);
    #(1000.0);
    push_words(EACH);
    samples_done();
    for (int channel = 0; channel < 8; channel += 4) begin
      step_plain(STEP_DESPREAD, channel, 2 * EACH);
      channel_read(channel, 8, value);
      expect_equal($sformatf("channel %0d SAMPLE_PTR at the second gap", channel), value, 2 * EACH);
    end
    expect_band_records(0, '{gap_word(KIND_STOP, 0, 0)}, '{EACH});
    expect_band_records(1, '{gap_word(KIND_STOP, 1, 0)}, '{EACH});

    // Third stop
    // A follower released from the second gap must be held at the stop's
    // gap, which leaves the core free to answer the next command.
    fork
      stop_clock(SMP, LONG_STOP);
      begin
        wait (clock_hold[SMP]);
        reg_write(16'h130, '{32'h0});
        reg_write(16'h170, '{32'h0});
        wait_records(0, 2);
        wait_records(1, 2);
        for (int channel = 0; channel < 8; channel += 4) begin
          step_plain(STEP_HOLD, channel, 0);
        end
        wait_gap_held(0);
        wait_gap_held(1);
        for (int channel = 0; channel < 8; channel += 4) begin
          step_plain(STEP_RUN, channel, 0);
          answered = 1'b0;
          fork
            begin
              step_plain(STEP_HOLD, channel, 0);
              answered = 1'b1;
            end
          join_none
          while (!answered && clock_hold[SMP]) begin
            #(10.0);
          end
          answered_stopped = answered && clock_hold[SMP];
          expect_true($sformatf("channel %0d: the step after corr.run was not answered before smp_clk restarted",
                                channel), answered_stopped);
          while (!answered) begin
            #(100.0);
          end
          if (answered_stopped) begin
            channel_read(channel, 9, value);
            expect_equal($sformatf("channel %0d STATUS[2:0] in the third stop", channel), value[2:0], 3'b110);
            channel_read(channel, 8, value);
            expect_equal($sformatf("channel %0d SAMPLE_PTR in the third stop", channel), value, 2 * EACH);
          end
        end
        note($sformatf("item 16: steps in the third stop done, smp_clk stopped: %0d", clock_hold[SMP]));
      end
    join

    // Third gap, after the restart
    for (int channel = 0; channel < 8; channel += 4) begin
      wait_records(channel / 4, 4);
      wait_gap_held(channel / 4);
      step_plain(STEP_RUN, channel, 0);
      channel_read(channel, 8, value);
      expect_equal($sformatf("channel %0d SAMPLE_PTR after the release from the third gap", channel), value,
                   3 * EACH);
    end

    // The third stop takes the words behind the second gap as lost
    for (int band = 0; band < 2; band++) begin
      expect_band_records(band, '{gap_word(KIND_STOP, band, 0), gap_word(KIND_STOP, band, 0),
                                  gap_word(KIND_OVERRUN, band, EACH), gap_word(KIND_STOP, band, 0)},
                          '{EACH, 2 * EACH, 3 * EACH, 3 * EACH});
    end
    item_end();
  endtask

  task automatic run_gap_corners();
    fork
      corner_host_port();
    join_none
    item_gap_dump_stamp();
    item_stop_in_core_stop();
    item_epoch_word_overrun();
    item_flush_in_overrun();
    item_overrun_ends();
    item_stops_behind_tx();
    item_release_in_reset();
    item_stop_in_overrun();
    item_flushes_behind_tx();
    item_stop_behind_marked();
    item_stop_behind_waiting_gap();
  endtask
