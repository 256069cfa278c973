// Gate-level stops and restarts of core_clk and smp_clk with runt pulses on the stopped clocks.
`timescale 1ns / 1ps

module restart_pulse_tb;

  localparam realtime CORE_PERIOD   = 13.333;
  localparam realtime SMP_PERIOD    = 30.547;
  localparam realtime HOST_PERIOD   = 20.0;
  localparam real     FULL_PULSE    = 0.45;  // shortest gated high pulse as a share of the period
  localparam int      RESTART_LIMIT = 8;
  localparam int      CORE_ACK_LIMIT = 4;
  localparam int      SMP_ACK_LIMIT  = 8;  // a sample stop waits until the core side sees every word
  localparam int      EDGE_LIMIT    = 20;
  localparam realtime SETTLE        = 1.5;   // after a raw edge, past the 1 ns flop model delay
  localparam int      CORE          = 0;
  localparam int      SMP           = 1;

  // PORTS
  logic [1:0]  raw_clock = 2'b00;
  logic        host_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        smp_rst_n = 1'b1;
  logic        host_rst_n = 1'b1;
  logic        core_stop_req = 1'b0;
  logic        smp_stop_req = 1'b0;
  wire         core_clk = raw_clock[CORE];
  wire         smp_clk = raw_clock[SMP];
  wire         core_stop_ack;
  wire         smp_stop_ack;
  wire         host_rx_ready;
  wire  [31:0] host_tx_data;
  wire         host_tx_valid;
  wire  [7:0]  scan_out;

  clarion_corr dut (
    .core_clk      (core_clk),
    .smp_clk       (smp_clk),
    .host_clk      (host_clk),
    .scan_clk      (1'b0),
    .core_rst_n    (core_rst_n),
    .smp_rst_n     (smp_rst_n),
    .host_rst_n    (host_rst_n),
    .core_stop_req (core_stop_req),
    .core_stop_ack (core_stop_ack),
    .smp_stop_req  (smp_stop_req),
    .smp_stop_ack  (smp_stop_ack),
    .smp_data      (8'h00),
    .smp_valid     (1'b0),
    .host_rx_data  (32'h0),
    .host_rx_valid (1'b0),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // PROBES
  // The driver writes the include from the netlist: the root gate output,
  // the clock multiplexer below it, the clock pins of both reset
  // synchronizer flops and the synchronizer output of each domain.
  wire core_gate_clock;
  wire core_mux_clock;
  wire core_first_clock;
  wire core_second_clock;
  wire core_released;
  wire smp_gate_clock;
  wire smp_mux_clock;
  wire smp_first_clock;
  wire smp_second_clock;
  wire smp_released;

  `include "restart_probes.svh"

  logic monitoring = 1'b0;

  pulse_monitor #(.NAME("core root gate"), .PERIOD(CORE_PERIOD), .FULL(FULL_PULSE))
    u_core_gate_monitor (.clock(core_gate_clock), .enable(monitoring));
  pulse_monitor #(.NAME("core trunk multiplexer"), .PERIOD(CORE_PERIOD), .FULL(FULL_PULSE))
    u_core_mux_monitor (.clock(core_mux_clock), .enable(monitoring));
  pulse_monitor #(.NAME("core reset synchronizer first stage"), .PERIOD(CORE_PERIOD), .FULL(FULL_PULSE))
    u_core_first_monitor (.clock(core_first_clock), .enable(monitoring));
  pulse_monitor #(.NAME("core reset synchronizer second stage"), .PERIOD(CORE_PERIOD), .FULL(FULL_PULSE))
    u_core_second_monitor (.clock(core_second_clock), .enable(monitoring));
  pulse_monitor #(.NAME("smp root gate"), .PERIOD(SMP_PERIOD), .FULL(FULL_PULSE))
    u_smp_gate_monitor (.clock(smp_gate_clock), .enable(monitoring));
  pulse_monitor #(.NAME("smp leaf multiplexer"), .PERIOD(SMP_PERIOD), .FULL(FULL_PULSE))
    u_smp_mux_monitor (.clock(smp_mux_clock), .enable(monitoring));
  pulse_monitor #(.NAME("smp reset synchronizer first stage"), .PERIOD(SMP_PERIOD), .FULL(FULL_PULSE))
    u_smp_first_monitor (.clock(smp_first_clock), .enable(monitoring));
  pulse_monitor #(.NAME("smp reset synchronizer second stage"), .PERIOD(SMP_PERIOD), .FULL(FULL_PULSE))
    u_smp_second_monitor (.clock(smp_second_clock), .enable(monitoring));

  // RAW CLOCKS
  // A held clock stays low. On release it may start with a runt pulse,
  // which counts as an edge, and then runs at its period.
  localparam realtime RUNT = 0.8;

  realtime period [2];
  bit      hold [2];
  bit      runt_first [2];

  task automatic run_clock(input int domain);
    forever begin
      if (hold[domain]) begin
        while (hold[domain]) begin
          #0.1;
        end
        if (runt_first[domain]) begin
          raw_clock[domain] = 1'b1;
          #(RUNT) raw_clock[domain] = 1'b0;
          #(period[domain] - RUNT);
        end
      end
      raw_clock[domain] = 1'b1;
      #(period[domain] / 2.0) raw_clock[domain] = 1'b0;
      #(period[domain] / 2.0);
    end
  endtask

  always #(HOST_PERIOD / 2.0) host_clk = !host_clk;

  task automatic pulse(input int domain, input realtime width);
    raw_clock[domain] = 1'b1;
    #(width) raw_clock[domain] = 1'b0;
  endtask

  task automatic wait_edge(input int domain);
    if (domain == CORE) begin
      @(posedge core_clk);
    end else begin
      @(posedge smp_clk);
    end
    #(SETTLE);
  endtask

  function automatic logic stop_ack(input int domain);
    return domain == CORE ? core_stop_ack : smp_stop_ack;
  endfunction

  function automatic logic released(input int domain);
    return domain == CORE ? core_released : smp_released;
  endfunction

  task automatic set_request(input int domain, input logic level);
    if (domain == CORE) begin
      core_stop_req = level;
    end else begin
      smp_stop_req = level;
    end
  endtask

  task automatic set_reset(input int domain, input logic level);
    if (domain == CORE) begin
      core_rst_n = level;
    end else begin
      smp_rst_n = level;
    end
  endtask

  // STOP AND RESTART
  int failures = 0;
  int restart_cycles = -1;
  int restarts = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %s", message);
  endtask

  task automatic stop_and_restart(input int domain, input bit with_reset, input bit short_last,
                                  input bit runt_on_restart, input int extra_edges, input real phase);
    string   name = domain == CORE ? "core" : "smp";
    realtime stopped;
    int      edges;
    int      ack_rise;
    int      ack_fall;
    int      release_edge;

    // Request and acknowledge
    wait_edge(domain);
    #(period[domain] / 4.0 - SETTLE);
    set_request(domain, 1'b1);
    edges = 0;
    while (!stop_ack(domain) && edges < EDGE_LIMIT) begin
      wait_edge(domain);
      edges++;
    end
    ack_rise = stop_ack(domain) ? edges : -1;
    if (ack_rise < 0 || ack_rise > (domain == CORE ? CORE_ACK_LIMIT : SMP_ACK_LIMIT)) begin
      fail($sformatf("%s_stop_ack rose on raw edge %0d of the request, the limit is %0d", name, ack_rise,
                     domain == CORE ? CORE_ACK_LIMIT : SMP_ACK_LIMIT));
    end

    // Stopped clock, its last pulse cut short or not
    hold[domain] = 1'b1;
    if (short_last) begin
      raw_clock[domain] = 1'b0;
    end
    stopped = $realtime;

    // Runt pulses and glitches, some inside a reset of the domain
    #40.0;
    if (with_reset) begin
      set_reset(domain, 1'b0);
    end
    #30.0 pulse(domain, 0.3);
    #50.0 pulse(domain, 1.7);
    repeat (4) begin
      #0.2 pulse(domain, 0.1);
    end
    #78.0;
    if (with_reset) begin
      set_reset(domain, 1'b1);
    end
    #15.0 pulse(domain, 1.1);
    #35.0 pulse(domain, 0.5);
    #(stopped + 300.0 - $realtime);

    // Restart, then withdraw the request once the clock is steady
    runt_first[domain] = runt_on_restart;
    hold[domain] = 1'b0;
    repeat (5 + extra_edges) begin
      wait_edge(domain);
    end
    #(phase * period[domain] - SETTLE);
    set_request(domain, 1'b0);

    edges = 0;
    ack_fall = -1;
    release_edge = -1;
    while ((ack_fall < 0 || (with_reset && release_edge < 0)) && edges < EDGE_LIMIT) begin
      wait_edge(domain);
      edges++;
      if (ack_fall < 0 && stop_ack(domain) === 1'b0) begin
        ack_fall = edges;
      end
      if (with_reset && release_edge < 0 && released(domain) === 1'b1) begin
        release_edge = edges;
      end
    end
    restarts++;
    if (ack_fall < 0) begin
      fail($sformatf("%s_stop_ack did not fall within %0d raw edges of the request falling", name, EDGE_LIMIT));
    end
    if (with_reset) begin
      // The domain runs on the edge after its reset synchronizer releases.
      if (release_edge < 0) begin
        fail($sformatf("%s reset synchronizer not released within %0d raw edges of the request falling", name,
                       EDGE_LIMIT));
      end else if (release_edge + 1 > restart_cycles) begin
        restart_cycles = release_edge + 1;
      end
      if (release_edge < 0 || release_edge + 1 > RESTART_LIMIT) begin
        fail($sformatf("%s domain restarted with reset runs on raw edge %0d, the limit is %0d", name,
                       release_edge < 0 ? -1 : release_edge + 1, RESTART_LIMIT));
      end
    end
    $display("FIGURE restart %s reset %0d short_last_pulse %0d runt_on_restart %0d request_phase %.2f ack_rise_edge %0d ack_fall_edge %0d release_edge %0d running_edge %0d",
             name, with_reset, short_last, runt_on_restart, phase, ack_rise, ack_fall, release_edge,
             with_reset && release_edge > 0 ? release_edge + 1 : ack_fall);
    repeat (10) begin
      wait_edge(domain);
    end
  endtask

  // SEQUENCE
  initial begin
    period[CORE] = CORE_PERIOD;
    period[SMP] = SMP_PERIOD;
    hold[CORE] = 1'b0;
    hold[SMP] = 1'b0;
    runt_first[CORE] = 1'b0;
    runt_first[SMP] = 1'b0;
    fork
      run_clock(CORE);
      run_clock(SMP);
    join_none

    #1.0;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #3.0 monitoring = 1'b1;
    #216.0;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (20) begin
      wait_edge(SMP);
    end
    if (core_stop_ack !== 1'b0 || smp_stop_ack !== 1'b0 || core_released !== 1'b1 || smp_released !== 1'b1) begin
      fail($sformatf("domains not running after the power-up reset: core_stop_ack %b smp_stop_ack %b, synchronizers %b %b",
                     core_stop_ack, smp_stop_ack, core_released, smp_released));
    end

    stop_and_restart(CORE, 1'b0, 1'b0, 1'b0, 0, 0.25);
    stop_and_restart(CORE, 1'b1, 1'b1, 1'b1, 1, 0.50);
    stop_and_restart(CORE, 1'b1, 1'b0, 1'b0, 2, 0.95);
    stop_and_restart(SMP, 1'b0, 1'b1, 1'b0, 0, 0.25);
    stop_and_restart(SMP, 1'b1, 1'b0, 1'b1, 1, 0.50);
    stop_and_restart(SMP, 1'b1, 1'b1, 1'b0, 2, 0.95);

    // RESULTS
    monitoring = 1'b0;
    #1.0;
    failures += u_core_gate_monitor.report() + u_core_mux_monitor.report() + u_core_first_monitor.report()
              + u_core_second_monitor.report() + u_smp_gate_monitor.report() + u_smp_mux_monitor.report()
              + u_smp_first_monitor.report() + u_smp_second_monitor.report();
    $display("FIGURE restart_cycles %0d over %0d restarts, the limit is %0d", restart_cycles, restarts, RESTART_LIMIT);
    $display("RESULT %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule

// High pulses of a gated clock, each of which must last a full high phase.
module pulse_monitor #(
  parameter      NAME   = "clock",
  parameter real PERIOD = 10.0,
  parameter real FULL   = 0.45
) (
  input wire clock,
  input wire enable
);

  localparam int SHOWN = 4;  // failures printed, the rest only counted

  realtime rise = 0.0;
  bit      rising = 1'b0;
  realtime width;
  realtime shortest = 1.0e9;
  int      pulses = 0;
  int      short_pulses = 0;
  int      unknown = 0;

  always @(clock) begin
    if (!enable) begin
      rising = 1'b0;
    end else if (clock === 1'b1) begin
      rise = $realtime;
      rising = 1'b1;
    end else if (clock === 1'b0 && rising) begin
      width = $realtime - rise;
      rising = 1'b0;
      pulses++;
      if (width < shortest) begin
        shortest = width;
      end
      if (width < FULL * PERIOD) begin
        short_pulses++;
        if (short_pulses <= SHOWN) begin
          $display("FAIL %s: high pulse of %.3f ns from %.3f ns, a full one is %.3f ns", NAME, width, rise,
                   PERIOD / 2.0);
        end
      end
    end else if (clock !== 1'b0) begin
      unknown++;
      rising = 1'b0;
      if (unknown <= SHOWN) begin
        $display("FAIL %s: clock is %b at %.3f ns", NAME, clock, $realtime);
      end
    end
  end

  function automatic int report();
    if (pulses == 0) begin
      $display("FAIL %s: no pulse seen", NAME);
    end
    $display("FIGURE gated_clock \"%s\" pulses %0d shortest %.3f ns (%.1f%% of the period) short %0d unknown %0d",
             NAME, pulses, shortest, 100.0 * shortest / PERIOD, short_pulses, unknown);
    return short_pulses + unknown + (pulses == 0 ? 1 : 0);
  endfunction

endmodule
