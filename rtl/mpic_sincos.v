// Cosine and sine of the loop phase from the quarter-wave table, unity at 64
module mpic_sincos (
  input      [7:0] angle,
  output reg [7:0] cosine,
  output reg [7:0] sine
);

  function [6:0] quarter_wave;
    input [6:0] index;
    begin
      case (index)
        7'd0: quarter_wave = 7'd0;
        7'd1: quarter_wave = 7'd2;
        7'd2: quarter_wave = 7'd3;
        7'd3: quarter_wave = 7'd5;
        7'd4: quarter_wave = 7'd6;
        7'd5: quarter_wave = 7'd8;
        7'd6: quarter_wave = 7'd9;
        7'd7: quarter_wave = 7'd11;
        7'd8: quarter_wave = 7'd12;
        7'd9: quarter_wave = 7'd14;
        7'd10: quarter_wave = 7'd16;
        7'd11: quarter_wave = 7'd17;
        7'd12: quarter_wave = 7'd19;
        7'd13: quarter_wave = 7'd20;
        7'd14: quarter_wave = 7'd22;
        7'd15: quarter_wave = 7'd23;
        7'd16: quarter_wave = 7'd24;
        7'd17: quarter_wave = 7'd26;
        7'd18: quarter_wave = 7'd27;
        7'd19: quarter_wave = 7'd29;
        7'd20: quarter_wave = 7'd30;
        7'd21: quarter_wave = 7'd32;
        7'd22: quarter_wave = 7'd33;
        7'd23: quarter_wave = 7'd34;
        7'd24: quarter_wave = 7'd36;
        7'd25: quarter_wave = 7'd37;
        7'd26: quarter_wave = 7'd38;
        7'd27: quarter_wave = 7'd39;
        7'd28: quarter_wave = 7'd41;
        7'd29: quarter_wave = 7'd42;
        7'd30: quarter_wave = 7'd43;
        7'd31: quarter_wave = 7'd44;
        7'd32: quarter_wave = 7'd45;
        7'd33: quarter_wave = 7'd46;
        7'd34: quarter_wave = 7'd47;
        7'd35: quarter_wave = 7'd48;
        7'd36: quarter_wave = 7'd49;
        7'd37: quarter_wave = 7'd50;
        7'd38: quarter_wave = 7'd51;
        7'd39: quarter_wave = 7'd52;
        7'd40: quarter_wave = 7'd53;
        7'd41: quarter_wave = 7'd54;
        7'd42: quarter_wave = 7'd55;
        7'd43: quarter_wave = 7'd56;
        7'd44: quarter_wave = 7'd56;
        7'd45: quarter_wave = 7'd57;
        7'd46: quarter_wave = 7'd58;
        7'd47: quarter_wave = 7'd59;
        7'd48: quarter_wave = 7'd59;
        7'd49: quarter_wave = 7'd60;
        7'd50: quarter_wave = 7'd60;
        7'd51: quarter_wave = 7'd61;
        7'd52: quarter_wave = 7'd61;
        7'd53: quarter_wave = 7'd62;
        7'd54: quarter_wave = 7'd62;
        7'd55: quarter_wave = 7'd62;
        7'd56: quarter_wave = 7'd63;
        7'd57: quarter_wave = 7'd63;
        7'd58: quarter_wave = 7'd63;
        7'd59: quarter_wave = 7'd64;
        7'd60: quarter_wave = 7'd64;
        7'd61: quarter_wave = 7'd64;
        7'd62: quarter_wave = 7'd64;
        7'd63: quarter_wave = 7'd64;
        7'd64: quarter_wave = 7'd64;
        default: quarter_wave = 7'd0;
      endcase
    end
  endfunction

  wire [1:0] quadrant;
  wire [6:0] step;
  wire [7:0] rising;
  wire [7:0] falling;

  assign quadrant = angle[7:6];
  assign step = {1'b0, angle[5:0]};
  assign rising = {1'b0, quarter_wave(step)};
  assign falling = {1'b0, quarter_wave(7'd64 - step)};

  always @* begin
    case (quadrant)
      2'd0: begin
        cosine = falling;
        sine = rising;
      end
      2'd1: begin
        cosine = 8'd0 - rising;
        sine = falling;
      end
      2'd2: begin
        cosine = 8'd0 - falling;
        sine = 8'd0 - rising;
      end
      default: begin
        cosine = rising;
        sine = 8'd0 - falling;
      end
    endcase
  end

endmodule
