// Carrier wipe-off of one 2-bit complex sample with the 3-bit replica.
module wipe_off (
  input  logic [3:0] nibble,   // {Q sign, Q magnitude, I sign, I magnitude}
  input  logic [2:0] angle,    // carrier phase [31:29]
  output logic [5:0] i_out,
  output logic [5:0] q_out
);

  // The results are looked up from the seven input bits. Written as
  // products, they would be built as full multipliers and adders, which
  // took most of the cycle.
  function automatic int level(input logic sign, input logic magnitude);
    level = magnitude ? 3 : 1;
    if (sign) begin
      level = -level;
    end
  endfunction

  function automatic logic [11:0] rotated(input logic [2:0] phase, input logic [3:0] sample);
    int i_value;
    int q_value;
    int cosine;
    int sine;
    i_value = level(sample[1], sample[0]);
    q_value = level(sample[3], sample[2]);
    case (phase)
      3'd0:    begin cosine = 3;  sine = 1;  end
      3'd1:    begin cosine = 1;  sine = 3;  end
      3'd2:    begin cosine = -1; sine = 3;  end
      3'd3:    begin cosine = -3; sine = 1;  end
      3'd4:    begin cosine = -3; sine = -1; end
      3'd5:    begin cosine = -1; sine = -3; end
      3'd6:    begin cosine = 1;  sine = -3; end
      default: begin cosine = 3;  sine = -1; end
    endcase
    rotated = {6'(q_value * cosine - i_value * sine), 6'(i_value * cosine + q_value * sine)};
  endfunction

  function automatic logic [1535:0] rotation_table();
    for (int index = 0; index < 128; index++) begin
      rotation_table[12*index +: 12] = rotated(3'(index >> 4), 4'(index));
    end
  endfunction

  localparam logic [1535:0] ROTATION = rotation_table();

  assign {q_out, i_out} = ROTATION[12*{angle, nibble} +: 12];

endmodule
