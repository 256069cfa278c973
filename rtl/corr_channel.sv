// Registers and holds of one correlator channel.
module corr_channel #(
  parameter logic BAND = 1'b0,
  parameter int   CODE_BITS = 21
) (
  input  logic         clk,
  input  logic         rst_n,

  // D0 writes
  input  logic         d0_sel,
  input  logic         we_ctrl,
  input  logic         we_carr_rate,
  input  logic         we_carr_phase,
  input  logic         we_code_rate,
  input  logic         we_code_frac,
  input  logic         we_code_chip,
  input  logic         we_code_init,
  input  logic         we_history,
  input  logic         we_pointer,
  input  logic [6:0]   ctrl_in,
  input  logic [31:0]  carr_rate_in,
  input  logic [31:0]  carr_phase_in,
  input  logic [31:0]  code_rate_in,
  input  logic [31:0]  code_frac_in,
  input  logic [13:0]  code_chip_in,
  input  logic [12:0]  code_init_in,
  input  logic [7:0]   history_in,
  input  logic [31:0]  pointer_in,
  input  logic [2:0]   first_in,

  // D0 holds and flags
  input  logic         reg_write,        // the D0 write is a register write, not a despread
  input  logic         pointer_jump,     // the pointer write is not a despread advance
  input  logic         advanced,         // a despread moved the pointer on
  input  logic         set_held_gap,
  input  logic         clear_pending,
  input  logic         run,
  input  logic         count_ignored,
  input  logic         primed,
  input  logic         declare,          // a gap of the band is declared
  input  logic         flush,            // the band's buffer was flushed
  input  logic         code_done,        // the generator state is written

  // D1, D2 and D4 writes
  input  logic         d1_sel,
  input  logic         epoch_stop,       // the despread in D1 stopped at the epoch
  input  logic         dump_taken,       // the despread in D1 dumps
  input  logic         we_last,
  input  logic [3:0]   last_in,
  input  logic         counted,          // the despread in D1 accumulates samples
  input  logic [31:0]  word_in,          // word count of its word
  input  logic         d2_sel,
  input  logic         we_code_state,
  input  logic [CODE_BITS-1:0] code_state_in,
  input  logic         acc_write,
  input  logic [239:0] acc_in,
  input  logic         counts_write,
  input  logic         acc_empty_in,
  input  logic [15:0]  despreads_in,
  input  logic [15:0]  dump_number_in,

  // band
  input  logic [31:0]  word_count,
  input  logic         gap_valid,
  input  logic [11:0]  end_lag,

  // state
  output logic [6:0]   ctrl,
  output logic         enabled,
  output logic [31:0]  carr_rate,
  output logic [31:0]  carr_phase,
  output logic [31:0]  code_rate,
  output logic [31:0]  code_frac,
  output logic [13:0]  code_chip,
  output logic [12:0]  code_init,
  output logic [7:0]   history,
  output logic [31:0]  pointer,
  output logic [2:0]   first,
  output logic         held_epoch,
  output logic         held_gap,
  output logic         gap_pending,
  output logic         gap_ahead,
  output logic         restarted,
  output logic         code_ready,
  output logic         dump_slot,
  output logic [15:0]  ignored,
  output logic         available,        // the word at the pointer is written
  output logic         available_next,   // the word after it is written
  output logic         pointer_settled,  // available is up to date
  output logic [11:0]  lag,              // words behind the word count, for the release pointer
  output logic [3:0]   last_samples,
  output logic [31:0]  last_word,        // word of the last accumulated sample
  output logic [26:0]  code_state,
  output logic [239:0] acc,
  output logic         acc_empty_next,   // the accumulators are cleared, as of the next cycle
  output logic [15:0]  despreads,
  output logic [15:0]  dump_number
);

  // CONTEXT
  // These registers take no reset. Each group is written under its own
  // enable, which synthesis turns into a clock gate.
  logic [5:0] ctrl_rest;

  always_ff @(posedge clk) begin
    if (d0_sel && we_ctrl) begin
      ctrl_rest <= ctrl_in[6:1];
    end
    if (d0_sel && we_carr_rate) begin
      carr_rate <= carr_rate_in;
    end
    if (d0_sel && we_carr_phase) begin
      carr_phase <= carr_phase_in;
    end
    if (d0_sel && we_code_rate) begin
      code_rate <= code_rate_in;
    end
    if (d0_sel && we_code_frac) begin
      code_frac <= code_frac_in;
    end
    if (d0_sel && we_code_chip) begin
      code_chip <= code_chip_in;
    end
    if (d0_sel && we_code_init) begin
      code_init <= code_init_in;
    end
    if (d0_sel && we_history) begin
      history <= history_in;
    end
    if (d0_sel && we_pointer) begin
      pointer <= pointer_in;
      first <= first_in;
    end
  end

  // ENABLE
  logic enable;
  logic enable_rise;
  logic enable_fall;
  logic source_ok;

  assign enable_rise = d0_sel && we_ctrl && ctrl_in[0] && !enable;
  assign enable_fall = d0_sel && we_ctrl && !ctrl_in[0];
  assign ctrl = {ctrl_rest, enable};
  assign source_ok = BAND ? (ctrl_rest[1:0] == 2'd1) : ((ctrl_rest[1:0] == 2'd0) || (ctrl_rest[1:0] == 2'd2));
  assign enabled = enable && source_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (d0_sel && we_ctrl) begin
      enable <= ctrl_in[0];
    end
  end

  // HOLDS
  // A flush in the same cycle as corr.run holds the channel again. A flush
  // in the same cycle as a despread that holds the channel or hands over a
  // gap dump owes no gap dump, since that despread has dumped or stopped at
  // the epoch.
  // corr.run leaves a gap dump owed, so the next despread still hands over
  // the integration from before the flush. A channel that corr.run takes
  // from a gap in the cycle of a declaration is moved past the declared gap,
  // so the declaration does not mark it.
  //
  // The epoch hold, the dump slot and the restart flag change when the
  // despread is in D1, from registers, because the epoch test closes late
  // in D0. A flush beside an epoch in D0 thus sets gap_pending for one
  // cycle, and the stop in D1 clears it again. The array corrects what D0
  // reads of these flags in that cycle.
  logic code_changed;
  logic holding;
  logic stopping;

  assign code_changed = d0_sel && reg_write && (we_ctrl || we_code_chip || we_code_init || we_history);
  assign holding = d0_sel && set_held_gap;
  assign stopping = d1_sel && epoch_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_epoch <= 1'b0;
      held_gap <= 1'b0;
      gap_pending <= 1'b0;
      gap_ahead <= 1'b0;
      restarted <= 1'b0;
      code_ready <= 1'b0;
      dump_slot <= 1'b0;
      ignored <= '0;
    end else begin
      if (stopping) begin
        held_epoch <= 1'b1;
        gap_pending <= 1'b0;
      end
      if (d0_sel && set_held_gap) begin
        held_gap <= 1'b1;
      end
      if (d0_sel && clear_pending) begin
        gap_pending <= 1'b0;
      end
      if (d0_sel && run) begin
        held_epoch <= 1'b0;
        if (held_gap) begin
          held_gap <= 1'b0;
          gap_ahead <= 1'b0;
        end
      end
      if (enable_fall) begin
        gap_ahead <= 1'b0;
      end
      if (declare && enabled && !(d0_sel && run && held_gap)) begin
        gap_ahead <= 1'b1;
      end
      if (flush && enabled) begin
        held_gap <= 1'b1;
        if (!held_gap && !held_epoch && !holding && !stopping && !(d0_sel && clear_pending)) begin
          gap_pending <= 1'b1;
        end
      end

      if (d1_sel && dump_taken) begin
        dump_slot <= !dump_slot;
      end

      if (stopping) begin
        restarted <= 1'b0;
      end
      if (d0_sel && reg_write && we_code_chip) begin
        restarted <= 1'b1;
      end

      if ((d0_sel && primed) || code_done) begin
        code_ready <= 1'b1;
      end
      if (code_changed) begin
        code_ready <= 1'b0;
      end

      if (enable_rise) begin
        ignored <= '0;
      end else if (d0_sel && count_ignored && (ignored != 16'hFFFF)) begin
        ignored <= ignored + 16'd1;
      end
    end
  end

  // WORD AVAILABILITY
  // The flags are found for the pointer of this cycle and for the two words
  // after it, so a despread in the next cycle can pick the right one, and a
  // despread behind one that moves the pointer can be judged as well.
  logic [31:0] distance;
  logic        ahead_one;
  logic        ahead_two;
  logic        ahead_three;
  logic        avail_here;
  logic        avail_next;
  logic        avail_after;
  logic        moved;
  logic        jumped;
  logic        epoch_moved;
  logic        word_back;
  logic [12:0] behind;

  assign distance = word_count - pointer;
  assign ahead_one = !distance[31] && (distance != '0);
  assign ahead_two = ahead_one && (distance != 32'd1);
  assign ahead_three = ahead_two && (distance != 32'd2);

  // An epoch despread moves the pointer on in D0, and the fix-up of an epoch
  // inside the word sets it back two cycles later. The lag counts one word
  // more until then, so the release pointer never passes the word that the
  // channel is held on.
  assign word_back = (stopping && moved) || epoch_moved;
  assign behind = {1'b0, distance[11:0]} + {12'd0, word_back};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avail_here <= 1'b0;
      avail_next <= 1'b0;
      avail_after <= 1'b0;
      moved <= 1'b0;
      jumped <= 1'b1;
      epoch_moved <= 1'b0;
      lag <= '0;
    end else begin
      avail_here <= ahead_one;
      avail_next <= ahead_two;
      avail_after <= ahead_three;
      moved <= d0_sel && we_pointer && advanced;
      jumped <= d0_sel && we_pointer && pointer_jump;
      epoch_moved <= stopping && moved;
      if (!enabled) begin
        lag <= '0;
      end else if (held_gap && gap_valid) begin
        lag <= end_lag;
      end else if (distance[31]) begin
        lag <= '0;
      end else if ((distance[31:12] != '0) || behind[12]) begin
        lag <= 12'hFFF;
      end else begin
        lag <= behind[11:0];
      end
    end
  end

  assign available = moved ? avail_next : avail_here;
  assign available_next = moved ? avail_after : avail_next;
  assign pointer_settled = !jumped;

  // D1 STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_samples <= '0;
    end else if (enable_rise) begin
      last_samples <= '0;
    end else if (d1_sel && we_last) begin
      last_samples <= last_in;
    end
  end

  // The word is kept across dumps and enables, so an empty integration is
  // stamped with the last word the channel took samples from.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word <= '0;
    end else if (d1_sel && counted) begin
      last_word <= word_in;
    end
  end

  // D2 STATE
  logic [CODE_BITS-1:0] code_bits;

  always_ff @(posedge clk) begin
    if (d2_sel && we_code_state) begin
      code_bits <= code_state_in;
    end
  end

  assign code_state = 27'(code_bits);

  // D4 STATE
  logic acc_empty;

  always_ff @(posedge clk) begin
    if (acc_write) begin
      acc <= acc_in;
    end
    if (counts_write) begin
      despreads <= despreads_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_empty <= 1'b1;
      dump_number <= '0;
    end else begin
      if (counts_write) begin
        acc_empty <= acc_empty_in;
        dump_number <= dump_number_in;
      end
      if (enable_rise) begin
        acc_empty <= 1'b1;
      end
    end
  end

  assign acc_empty_next = enable_rise ? 1'b1 : (counts_write ? acc_empty_in : acc_empty);

endmodule
