  // HOST CORNERS
  localparam logic [31:0] START_REPORT = 32'hA000_0C11;
  localparam logic [31:0] RUN_REPORT = 32'hA003_00D5;
  localparam realtime HOST_CORNERS_TIMEOUT = 3.0e6;

  logic [31:0] port_rx [$];          // words still to send
  int          port_idle [$];        // idle host cycles before each of them
  realtime     port_take_times [$];
  bit          port_ready = 1'b1;
  logic [31:0] port_words [$];       // every packet received, in order
  int          port_starts [$];
  int          port_next = 0;        // next packet not yet looked at
  logic [31:0] port_partial [$];
  int          port_cycle = 0;       // core_clk edges since core_rst_n released

  always @(posedge core_clk) begin
    port_cycle = core_rst_n ? port_cycle + 1 : 0;
  end

  // ITEM VERDICTS
  int    port_item = 0;
  int    port_misses = 0;
  int    port_errors_before = 0;
  string port_first = "";

  function automatic void port_item_begin(input int item);
    port_item = item;
    port_misses = 0;
    port_errors_before = errors;
    port_first = "";
  endfunction

  function automatic void port_miss(input string text);
    port_misses++;
    if (port_first == "") begin
      port_first = text;
    end
    $display("ITEM %0d %0.3f ns: %s", port_item, $realtime, text);
  endfunction

  task automatic port_item_end();
    string text;
    #(2000.0);
    while (port_next < port_starts.size()) begin
      port_miss($sformatf("packet not asked for: %s", port_text(port_next)));
      port_next++;
    end
    if (port_misses == 0 && errors == port_errors_before) begin
      $display("ITEM %0d PASS", port_item);
      return;
    end
    text = port_first != "" ? port_first : "a port rule failed";
    $display("ITEM %0d FAIL: %s (%0d misses, %0d bench errors)", port_item, text, port_misses,
             errors - port_errors_before);
    fail($sformatf("item %0d failed", port_item));
  endtask

  // HOST PORT DRIVER
  function automatic void port_receive(input logic [31:0] word);
    port_partial.push_back(word);
    if (port_partial.size() == 1 + int'(port_partial[0][27:16])) begin
      port_starts.push_back(port_words.size());
      foreach (port_partial[i]) begin
        port_words.push_back(port_partial[i]);
      end
      port_partial.delete();
    end
  endfunction

  // Called by run_host_port after the port rules of each host_clk edge
  task automatic port_edge();
    if (host_rx_valid && host_rx_ready) begin
      port_take_times.push_back($realtime);
      void'(port_rx.pop_front());
      void'(port_idle.pop_front());
      host_rx_valid = 1'b0;
    end
    if (host_tx_valid && host_tx_ready) begin
      port_receive(host_tx_data);
    end

    #(DRIVE_DELAY);
    if (!host_rx_valid && port_rx.size() != 0) begin
      if (port_idle[0] > 0) begin
        port_idle[0]--;
      end else begin
        host_rx_data = port_rx[0];
        host_rx_valid = 1'b1;
      end
    end
    host_tx_ready = port_ready;
  endtask

  // PACKETS
  function automatic int port_length(input int packet);
    return 1 + int'(port_words[port_starts[packet]][27:16]);
  endfunction

  function automatic logic [31:0] port_word(input int packet, input int index);
    return port_words[port_starts[packet] + index];
  endfunction

  function automatic string port_text(input int packet);
    string text = "";
    for (int i = 0; i < port_length(packet) && i < 6; i++) begin
      if (i != 0) begin
        text = {text, " "};
      end
      text = {text, $sformatf("%08h", port_word(packet, i))};
    end
    return port_length(packet) > 6 ? {text, " ..."} : text;
  endfunction

  task automatic port_send(input logic [31:0] words [$], input int idle = 0);
    foreach (words[i]) begin
      port_rx.push_back(words[i]);
      port_idle.push_back(i == 0 ? idle : 0);
    end
  endtask

  task automatic port_wait_sent();
    realtime limit = $realtime + 50000.0;
    while ((port_rx.size() != 0 || host_rx_valid) && $realtime < limit) begin
      @(posedge host_clk);
    end
    if (port_rx.size() != 0) begin
      port_miss($sformatf("host_rx left %0d words untaken for 50 us", port_rx.size()));
    end
  endtask

  task automatic port_wait_packets(input int count, input realtime wait_ns);
    realtime limit = $realtime + wait_ns;
    while (port_starts.size() < port_next + count && $realtime < limit) begin
      #(100.0);
    end
  endtask

  task automatic port_reg_write(input logic [15:0] address, input logic [31:0] value, input int idle = 0);
    port_send('{{4'h1, 12'd1, address}, value}, idle);
  endtask

  task automatic port_reg_read(input logic [15:0] address, input int length, input int idle = 0);
    port_send('{{4'h2, 12'(length), address}}, idle);
  endtask

  task automatic port_mailbox(input logic [31:0] value);
    port_send('{32'h7001_0000, value});
  endtask

  // The next packet must be exactly the given words.
  task automatic port_expect(input logic [31:0] words [$], input string name, input realtime wait_ns);
    port_wait_packets(1, wait_ns);
    if (port_next >= port_starts.size()) begin
      port_miss($sformatf("%s never came (%08h ...)", name, words[0]));
      return;
    end
    for (int i = 0; i < words.size() || i < port_length(port_next); i++) begin
      if (i >= words.size() || i >= port_length(port_next) || port_word(port_next, i) !== words[i]) begin
        port_miss($sformatf("%s expected, got %s", name, port_text(port_next)));
        break;
      end
    end
    port_next++;
  endtask

  task automatic port_image(input string name, ref logic [31:0] image [$]);
    image.delete();
    read_hex(name, 32, image);
    if (image.size() == 0 || image[0][31:28] != 4'h3 || image.size() != 1 + int'(image[0][27:16])) begin
      fail($sformatf("%s is not one IMEM_LOAD packet", name));
    end
  endtask

  // RESET OF ALL THREE DOMAINS
  task automatic port_reset();
    int edges = 0;
    port_rx.delete();
    port_idle.delete();
    host_rx_valid = 1'b0;
    port_ready = 1'b1;
    port_feeding = 1'b0;
    port_feed_base = smp_bytes.size();

    // Scenario times fall on host_clk edges, so the reset is moved off them.
    #(1.0 + 0.001 * random_below(18000));
    set_reset(CORE, 1'b0);
    set_reset(SMP, 1'b0);
    set_reset(HOST, 1'b0);
    #(RESET_MIN_NS + 25.0 + random_below(50));
    fork
      begin
        #(0.001 * random_below(40000));
        set_reset(CORE, 1'b1);
      end
      begin
        #(0.001 * random_below(40000));
        set_reset(SMP, 1'b1);
      end
      begin
        #(0.001 * random_below(40000));
        set_reset(HOST, 1'b1);
      end
    join
    port_partial.delete();
    port_next = port_starts.size();
    while (!host_rx_ready && edges < 200) begin
      @(posedge host_clk);
      edges++;
    end
    if (!host_rx_ready) begin
      port_miss("host_rx_ready did not rise within 200 host_clk edges of the reset release");
    end
    #(1000.0);
  endtask

  // Delays the next core_clk rise, so the core clock moves against host_clk.
  task automatic port_shift_core_clock(input realtime delay);
    restart_runt[CORE] = 1'b0;
    @(negedge core_clk);
    clock_hold[CORE] = 1'b1;
    #(clock_period[CORE] / 2.0 + delay);
    clock_hold[CORE] = 1'b0;
  endtask

  // ITEM 5: A REPORT CUT BY A HALT
  // The cut program stores the header of a 10-word report and PAYLOAD words,
  // or with PAYLOAD 0 stalls in the second report on a full FIFO. After the
  // halt, the short program's report must leave whole.
  task automatic report_cut_item();
    logic [31:0] cut_image [$];
    logic [31:0] short_image [$];
    logic [31:0] first_report [$];
    port_item_begin(5);
    port_image("cut_report.hex", cut_image);
    port_image("short_report.hex", short_image);
    first_report.push_back(32'hA014_0112);
    for (int i = 0; i < 20; i++) begin
      first_report.push_back(32'h5A00_0000 + i);
    end

    for (int payload = 0; payload <= 9; payload++) begin
      port_reset();
      port_ready = payload != 0;
      port_send(cut_image);
      port_reg_write(16'h0001, 32'd1);
      port_mailbox(payload);
      port_wait_sent();
      #(2000.0);

      port_reg_write(16'h0001, 32'd0);
      port_wait_sent();
      #(1000.0);
      port_ready = 1'b1;
      if (payload == 0) begin
        port_expect(first_report, "complete report before the stall", 5000.0);
      end

      port_send(short_image);
      port_reg_write(16'h0001, 32'd1);
      port_wait_sent();
      port_expect('{32'hA002_0222, 32'h600D_0001, 32'h600D_0002},
                  $sformatf("report of the next program after %0d words cut", payload == 0 ? 11 : payload + 1),
                  5000.0);
      #(1000.0);
      while (port_next < port_starts.size()) begin
        port_miss($sformatf("%0d words cut: packet not asked for: %s", payload == 0 ? 11 : payload + 1,
                            port_text(port_next)));
        port_next++;
      end
    end
    port_item_end();
  endtask

  // SAMPLE FEED
  // While feeding, a random sample goes out on every smp_clk edge. After the
  // feed is turned off, the samples run on to the end of the word.
  bit port_feeding = 0;
  int port_feed_base = 0;                 // samples before the scenario

  task automatic port_feed();
    forever begin
      @(posedge smp_clk);
      if (smp_bytes.size() == smp_next && (port_feeding || (smp_bytes.size() - port_feed_base) % 8 != 0)) begin
        smp_bytes.push_back(8'(random_word()));
      end
    end
  endtask

  // ITEM 7: ORDER OF COMPLETION BEHIND A STALLED HOST_TX
  // Eight stamped reports 400 cycles apart, two sample clock stops between
  // them and, in the second round, a REG_RD of the ID, all while host_tx_ready
  // is low. Samples flow between the stops, so each stop is a gap of its own.
  // The bench cycle count runs a few cycles ahead of CYCLE, far less than the
  // 200 cycles between events.
  task automatic completion_order_item();
    logic [31:0] image [$];
    string       expected [$];
    string       received [$];
    int          event_cycle [$];
    string       event_name [$];
    int          stop_cycle [2];
    int          stop_word [2];
    int          records [2];
    int          read_cycle;
    int          packets;
    int          last;
    logic [31:0] record;
    string       text;
    port_item_begin(7);
    port_image("stamped_reports.hex", image);

    for (int with_read = 0; with_read < 2; with_read++) begin
      port_reset();
      port_ready = 1'b0;
      port_feed_base = smp_next;
      port_feeding = 1'b1;
      port_send(image);
      port_reg_write(16'h0001, 32'd1);
      port_wait_sent();

      // Stops on a word boundary, with idle edges around them
      for (int stop = 0; stop < 2; stop++) begin
        wait (port_cycle >= 1400 + 800 * stop);
        port_feeding = 1'b0;
        wait (smp_next == smp_bytes.size() && (smp_next - port_feed_base) % 8 == 0);
        repeat (10) begin
          @(posedge smp_clk);
        end
        stop_cycle[stop] = port_cycle;
        stop_word[stop] = (smp_next - port_feed_base) / 8;
        event_time.push_back($realtime);
        event_kind.push_back(SMP_STOP);
        event_length.push_back(300.0);
        play_stop(event_time.size() - 1, SMP);
        repeat (30) begin
          @(posedge smp_clk);
        end
        port_feeding = 1'b1;
      end
      read_cycle = -1;
      if (with_read != 0) begin
        wait (port_cycle >= 2600);
        port_reg_read(16'h0000, 1);
        port_wait_sent();
        read_cycle = port_cycle;
      end
      wait (port_cycle >= 3500);
      port_feeding = 1'b0;
      port_ready = 1'b1;
      packets = 12 + with_read;
      port_wait_packets(packets, 20000.0);

      // Order of completion, reply then L1 then L5 then report on a tie
      event_cycle.delete();
      event_name.delete();
      if (read_cycle >= 0) begin
        event_cycle.push_back(read_cycle);
        event_name.push_back("reply");
      end
      for (int stop = 0; stop < 2; stop++) begin
        event_cycle.push_back(stop_cycle[stop]);
        event_name.push_back("L1 record");
        event_cycle.push_back(stop_cycle[stop]);
        event_name.push_back("L5 record");
      end
      for (int i = 0; i < 8; i++) begin
        event_cycle.push_back(400 * (i + 1));
        event_name.push_back($sformatf("report %0d", i));
      end
      expected.delete();
      while (event_cycle.size() != 0) begin
        last = 0;
        foreach (event_cycle[i]) begin
          if (event_cycle[i] < event_cycle[last]) begin
            last = i;
          end
        end
        expected.push_back(event_name[last]);
        event_cycle.delete(last);
        event_name.delete(last);
      end

      // Packets as they came
      received.delete();
      records = '{0, 0};
      while (port_next < port_starts.size()) begin
        logic [31:0] header = port_word(port_next, 0);
        if (header[31:16] == 16'hA002 && header[15:0] < 16'd8 && port_length(port_next) == 3) begin
          received.push_back($sformatf("report %0d", header[15:0]));
          if (port_word(port_next, 2) != 400 * (header[15:0] + 1)
              || port_word(port_next, 1) < port_word(port_next, 2)
              || port_word(port_next, 1) > port_word(port_next, 2) + 40) begin
            port_miss($sformatf("report stamps wrong: %s", port_text(port_next)));
          end
        end else if (header == 32'hB002_0000 && port_length(port_next) == 3) begin
          record = port_word(port_next, 1);
          received.push_back(record[24] ? "L5 record" : "L1 record");
          if (record != {4'h2, 3'b0, record[24], 24'h0} || records[record[24]] > 1
              || port_word(port_next, 2) != stop_word[records[record[24]]]) begin
            port_miss($sformatf("stop record %s, expected {2, L%0d, 0} at word %0d", port_text(port_next),
                                record[24] ? 5 : 1, stop_word[records[record[24]] % 2]));
          end
          records[record[24]]++;
        end else if (header == 32'h8001_0000 && port_length(port_next) == 2) begin
          received.push_back("reply");
          record = port_word(port_next, 1);
          if (record[31:16] != ID_HIGH) begin
            port_miss($sformatf("ID reply wrong: %s", port_text(port_next)));
          end
        end else begin
          received.push_back($sformatf("packet %08h", header));
        end
        port_next++;
      end

      text = "";
      foreach (received[i]) begin
        text = {text, i == 0 ? received[i] : {", ", received[i]}};
      end
      note($sformatf("round %0d: stops at cycles %0d and %0d (words %0d and %0d), read at %0d; packets: %s",
                     with_read, stop_cycle[0], stop_cycle[1], stop_word[0], stop_word[1], read_cycle, text));
      for (int i = 0; i < expected.size() || i < received.size(); i++) begin
        if (i >= expected.size() || i >= received.size() || expected[i] != received[i]) begin
          port_miss($sformatf("round %0d: packet %0d is %s, expected %s", with_read, i,
                              i < received.size() ? received[i] : "missing",
                              i < expected.size() ? expected[i] : "none"));
          break;
        end
      end
    end
    port_item_end();
  endtask

  // ITEM 11: CORE_CTRL = 1 AGAINST A HALT BY ECALL OR EBREAK
  // The program sends a header-only report at each start, waits for a mailbox
  // word and halts a dozen instructions later. The CORE_CTRL write follows the
  // mailbox word after GAP idle host cycles, and the core clock moves a third
  // of a period against host_clk between sweeps.
  task automatic halt_race_item();
    logic [31:0] image [$];
    int          point = 0;
    int          starts;
    int          reply;
    logic [31:0] run_bit;
    logic [31:0] status;
    string       where;
    port_item_begin(11);
    port_image("self_halt.hex", image);
    port_reset();
    port_send(image);
    port_wait_sent();

    for (int phase = 0; phase < 3; phase++) begin
      if (phase != 0) begin
        port_shift_core_clock(clock_period[CORE] / 3.0);
      end
      for (int gap = 4; gap <= 24; gap++) begin
        where = $sformatf("phase %0d/3, gap %0d", phase, gap);
        port_reg_write(16'h0001, 32'd1);
        port_expect('{START_REPORT}, {where, ": start report"}, 3000.0);

        // Race
        port_mailbox(point);
        port_reg_write(16'h0001, 32'd1, gap);
        port_wait_sent();
        #(1500.0);
        port_reg_read(16'h0001, 2);
        port_wait_sent();
        starts = 0;
        reply = -1;
        while (reply < 0) begin
          port_wait_packets(1, 2000.0);
          if (port_next >= port_starts.size()) begin
            break;
          end
          if (port_word(port_next, 0) == START_REPORT && port_length(port_next) == 1) begin
            starts++;
          end else if (port_word(port_next, 0) == 32'h8002_0001 && port_length(port_next) == 3) begin
            reply = port_next;
          end else begin
            port_miss($sformatf("%s: packet not asked for: %s", where, port_text(port_next)));
          end
          port_next++;
        end
        if (reply < 0) begin
          port_miss($sformatf("%s: no reply to the REG_RD of CORE_CTRL and STATUS", where));
          point++;
          continue;
        end
        run_bit = port_word(reply, 1);
        status = port_word(reply, 2);
        if (run_bit[0] != status[0]) begin
          port_miss($sformatf("%s: CORE_CTRL reads %0d with STATUS[0] %0d", where, run_bit, status[0]));
        end else if (starts != int'(status[0])) begin
          port_miss($sformatf("%s: %0d starts with STATUS[0] %0d", where, starts, status[0]));
        end

        // Back to halted
        if (status[0]) begin
          port_mailbox(point);
        end else if (run_bit[0]) begin
          port_reg_write(16'h0001, 32'd0);
        end
        port_wait_sent();
        #(1000.0);
        port_send('{32'h5001_0000});
        port_wait_sent();
        port_wait_packets(1, 2000.0);
        if (port_next >= port_starts.size()) begin
          port_miss($sformatf("%s: no answer to DMEM_READ", where));
        end else if (port_word(port_next, 0) != 32'h9001_0000) begin
          port_miss($sformatf("%s: DMEM_READ answered with %s", where, port_text(port_next)));
        end
        port_next++;
        point++;
      end
    end
    port_item_end();
  endtask

  // ITEM 12: HOST ACCESS TO A CHANNEL IN A RUN OF DESPREADS
  // Channel 0 has zero code rate, so it never reaches its epoch, and a carrier
  // rate that moves CARR_PHASE by 4 x RATE a despread. Every word is written
  // before the runs. Each run is measured with CYCLE first alone, then with
  // a host access that arrives during it. The access costs the run one cycle,
  // and a write one more, since the next despread waits a cycle after it.
  task automatic channel_access_item();
    localparam logic [31:0] RATE = 32'h0010_0000;
    localparam logic [31:0] WRITTEN = 32'h1230_0000;
    localparam int WORDS = 340;
    logic [31:0] image [$];
    int          alone [2];
    int          busy [2];
    int          despreads;
    string       access;
    int          reply;
    logic [31:0] phase;
    logic [31:0] step;
    port_item_begin(12);
    port_image("despread_run.hex", image);
    port_reset();
    port_send(image);

    // Channel 0: C/A, carrier rate, code held at chip 0, pointer at word 0
    port_send('{32'h1009_0100, 32'd1, RATE, 32'd0, 32'd0, 32'd0, 32'd0, 32'h3EC, 32'd0, 32'd0});
    port_reg_write(16'h0001, 32'd1);
    port_wait_sent();
    #(1000.0);
    for (int i = 0; i < 8 * WORDS; i++) begin
      smp_bytes.push_back(8'(random_word()));
    end
    wait (smp_next >= smp_bytes.size());
    #(1000.0);
    port_reg_read(16'h0004, 1);
    port_wait_sent();
    port_wait_packets(1, 2000.0);
    if (port_next < port_starts.size() && port_word(port_next, 0) == 32'h8001_0004) begin
      note($sformatf("L1 word count %0d before the runs", port_word(port_next, 1)));
      if (port_word(port_next, 1) < WORDS) begin
        port_miss($sformatf("L1 word count %0d, %0d words were sent", port_word(port_next, 1), WORDS));
      end
    end else begin
      port_miss("no reply to the REG_RD of the L1 word count");
    end
    port_next++;

    for (int run = 0; run < 2; run++) begin
      despreads = run == 0 ? 300 : 24;
      access = "write";
      if (run == 0) begin
        access = "read";
      end

      // Alone
      port_mailbox(despreads);
      port_wait_packets(1, 10000.0);
      if (port_next >= port_starts.size() || port_word(port_next, 0) != RUN_REPORT) begin
        port_miss($sformatf("no report of the run of %0d despreads", despreads));
        port_item_end();
        return;
      end
      alone[run] = port_word(port_next, 2);
      phase = port_word(port_next, 3);
      step = (run == 0 ? 300 : 624) * 4 * RATE;
      if (phase != step) begin
        port_miss($sformatf("CARR_PHASE %08h after %0d despreads, expected %08h", phase, despreads, step));
      end
      port_next++;

      // With a host access of CARR_PHASE, which arrives about a dozen
      // despreads into the run
      port_mailbox(despreads);
      if (run == 0) begin
        port_reg_read(16'h0102, 1, 30);
      end else begin
        port_reg_write(16'h0102, WRITTEN, 20);
      end
      port_wait_sent();
      port_wait_packets(1 + (run == 0), 10000.0);
      reply = -1;
      busy[run] = -1;
      while (port_next < port_starts.size()) begin
        if (port_word(port_next, 0) == RUN_REPORT) begin
          busy[run] = port_word(port_next, 2);
          phase = port_word(port_next, 3);
        end else if (port_word(port_next, 0) == 32'h8001_0102) begin
          reply = port_next;
        end else begin
          port_miss($sformatf("packet not asked for: %s", port_text(port_next)));
        end
        port_next++;
      end
      note($sformatf("run of %0d despreads: %0d cycles alone, %0d with a host %s, CARR_PHASE %08h after it",
                     despreads, alone[run], busy[run], access, phase));
      if (busy[run] < 0) begin
        port_miss($sformatf("no report of the run of %0d despreads with a host access", despreads));
      end else if (busy[run] > alone[run] + 1 + run) begin
        port_miss($sformatf("run of %0d despreads took %0d cycles with a host %s of its channel, %0d alone",
                            despreads, busy[run], access, alone[run]));
      end
      if (run == 0 && reply < 0) begin
        port_miss("no reply to the REG_RD of CARR_PHASE");
      end else if (run == 0) begin
        step = port_word(reply, 1) / (4 * RATE);
        if (port_word(reply, 1) % (4 * RATE) != 0 || step <= 300 || step >= 600) begin
          port_miss($sformatf("REG_RD of CARR_PHASE gave %08h, which is not inside the run (%08h to %08h)",
                              port_word(reply, 1), 300 * 4 * RATE, 600 * 4 * RATE));
        end
      end
      if (run == 1 && busy[run] >= 0) begin
        step = (phase - WRITTEN) / (4 * RATE);
        if ((phase - WRITTEN) % (4 * RATE) != 0 || step < 1 || step > 23) begin
          port_miss($sformatf("CARR_PHASE %08h after the run: the write of %08h applied after %0d of 24 despreads",
                              phase, WRITTEN, (phase - WRITTEN) % (4 * RATE) == 0 ? 24 - int'(step) : -1));
        end
      end
    end
    port_mailbox(0);
    port_wait_sent();
    port_item_end();
  endtask

  // ITEM 13: HOST_RX CLOSES AT THE ASSERTION OF CORE_RST_N
  task automatic core_reset_port_item();
    logic [31:0] load [$];
    realtime     asserted;
    realtime     length;
    port_item_begin(13);
    load.push_back({4'h3, 12'd500, 16'h0000});
    for (int i = 0; i < 500; i++) begin
      load.push_back(32'h0000_0013);
    end
    for (int round = 0; round < 8; round++) begin
      port_reset();
      port_send(load);
      #(2000.0 + random_below(6000) + 0.001 * random_below(20000));
      asserted = $realtime;
      port_take_times.delete();
      set_reset(CORE, 1'b0);
      length = RESET_MIN_NS + random_below(100);
      #(length);
      if (port_take_times.size() != 0) begin
        port_miss($sformatf("round %0d: %0d words taken from %0.3f ns, after core_rst_n asserted at %0.3f ns",
                            round, port_take_times.size(), port_take_times[0], asserted));
      end
      port_rx.delete();
      port_idle.delete();
      host_rx_valid = 1'b0;
      set_reset(CORE, 1'b1);
      #(500.0);
    end
    port_item_end();
  endtask

  // RUN
  function automatic void prepare_host_corners();
    smp_start_ns = 100.0;
    timeout_ns = HOST_CORNERS_TIMEOUT;
    if (max_errors < 100) begin
      max_errors = 100;
    end
  endfunction

  task automatic run_host_corners();
    restart_runt[CORE] = 1'b0;
    restart_runt[SMP] = 1'b0;
    fork
      run_host_port();
      port_feed();
    join_none
    report_cut_item();
    completion_order_item();
    halt_race_item();
    channel_access_item();
    core_reset_port_item();
    finish_run();
  endtask
