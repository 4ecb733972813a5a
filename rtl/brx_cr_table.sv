// ----------------------------------------------------------------------------
// brx_cr_table.sv : cosine and sine of the carrier phase
// ----------------------------------------------------------------------------
module brx_cr_table (
  input  logic [8:0] phase,
  output logic [9:0] cos_value,
  output logic [9:0] sin_value
);

  // Quarter-wave cosine at the middle of each of 128 steps. The value 2u + 1
  // is odd, so its negative is the same word with bits 9:1 inverted.
  function automatic logic [7:0] quarter(input logic [6:0] index);
    logic [7:0] value;
    case (index)
      7'd0:   value = 8'd255;
      7'd1:   value = 8'd255;
      7'd2:   value = 8'd255;
      7'd3:   value = 8'd255;
      7'd4:   value = 8'd255;
      7'd5:   value = 8'd254;
      7'd6:   value = 8'd254;
      7'd7:   value = 8'd254;
      7'd8:   value = 8'd254;
      7'd9:   value = 8'd253;
      7'd10:  value = 8'd253;
      7'd11:  value = 8'd252;
      7'd12:  value = 8'd252;
      7'd13:  value = 8'd252;
      7'd14:  value = 8'd251;
      7'd15:  value = 8'd250;
      7'd16:  value = 8'd250;
      7'd17:  value = 8'd249;
      7'd18:  value = 8'd248;
      7'd19:  value = 8'd248;
      7'd20:  value = 8'd247;
      7'd21:  value = 8'd246;
      7'd22:  value = 8'd245;
      7'd23:  value = 8'd244;
      7'd24:  value = 8'd244;
      7'd25:  value = 8'd243;
      7'd26:  value = 8'd242;
      7'd27:  value = 8'd241;
      7'd28:  value = 8'd240;
      7'd29:  value = 8'd238;
      7'd30:  value = 8'd237;
      7'd31:  value = 8'd236;
      7'd32:  value = 8'd235;
      7'd33:  value = 8'd234;
      7'd34:  value = 8'd232;
      7'd35:  value = 8'd231;
      7'd36:  value = 8'd230;
      7'd37:  value = 8'd228;
      7'd38:  value = 8'd227;
      7'd39:  value = 8'd226;
      7'd40:  value = 8'd224;
      7'd41:  value = 8'd223;
      7'd42:  value = 8'd221;
      7'd43:  value = 8'd219;
      7'd44:  value = 8'd218;
      7'd45:  value = 8'd216;
      7'd46:  value = 8'd215;
      7'd47:  value = 8'd213;
      7'd48:  value = 8'd211;
      7'd49:  value = 8'd209;
      7'd50:  value = 8'd207;
      7'd51:  value = 8'd206;
      7'd52:  value = 8'd204;
      7'd53:  value = 8'd202;
      7'd54:  value = 8'd200;
      7'd55:  value = 8'd198;
      7'd56:  value = 8'd196;
      7'd57:  value = 8'd194;
      7'd58:  value = 8'd192;
      7'd59:  value = 8'd190;
      7'd60:  value = 8'd188;
      7'd61:  value = 8'd186;
      7'd62:  value = 8'd183;
      7'd63:  value = 8'd181;
      7'd64:  value = 8'd179;
      7'd65:  value = 8'd177;
      7'd66:  value = 8'd175;
      7'd67:  value = 8'd172;
      7'd68:  value = 8'd170;
      7'd69:  value = 8'd168;
      7'd70:  value = 8'd165;
      7'd71:  value = 8'd163;
      7'd72:  value = 8'd160;
      7'd73:  value = 8'd158;
      7'd74:  value = 8'd155;
      7'd75:  value = 8'd153;
      7'd76:  value = 8'd150;
      7'd77:  value = 8'd148;
      7'd78:  value = 8'd145;
      7'd79:  value = 8'd143;
      7'd80:  value = 8'd140;
      7'd81:  value = 8'd138;
      7'd82:  value = 8'd135;
      7'd83:  value = 8'd132;
      7'd84:  value = 8'd130;
      7'd85:  value = 8'd127;
      7'd86:  value = 8'd124;
      7'd87:  value = 8'd121;
      7'd88:  value = 8'd119;
      7'd89:  value = 8'd116;
      7'd90:  value = 8'd113;
      7'd91:  value = 8'd110;
      7'd92:  value = 8'd107;
      7'd93:  value = 8'd104;
      7'd94:  value = 8'd102;
      7'd95:  value = 8'd99;
      7'd96:  value = 8'd96;
      7'd97:  value = 8'd93;
      7'd98:  value = 8'd90;
      7'd99:  value = 8'd87;
      7'd100: value = 8'd84;
      7'd101: value = 8'd81;
      7'd102: value = 8'd78;
      7'd103: value = 8'd75;
      7'd104: value = 8'd72;
      7'd105: value = 8'd69;
      7'd106: value = 8'd66;
      7'd107: value = 8'd63;
      7'd108: value = 8'd60;
      7'd109: value = 8'd57;
      7'd110: value = 8'd54;
      7'd111: value = 8'd51;
      7'd112: value = 8'd48;
      7'd113: value = 8'd45;
      7'd114: value = 8'd42;
      7'd115: value = 8'd39;
      7'd116: value = 8'd35;
      7'd117: value = 8'd32;
      7'd118: value = 8'd29;
      7'd119: value = 8'd26;
      7'd120: value = 8'd23;
      7'd121: value = 8'd20;
      7'd122: value = 8'd17;
      7'd123: value = 8'd14;
      7'd124: value = 8'd10;
      7'd125: value = 8'd7;
      7'd126: value = 8'd4;
      7'd127: value = 8'd1;
      default: value = 8'd0;
    endcase
    return value;
  endfunction

  logic [1:0] quadrant;
  logic [6:0] index;
  logic [8:0] cos_mag;
  logic [8:0] sin_mag;
  logic [8:0] cos_pick;
  logic [8:0] sin_pick;
  logic       cos_neg;
  logic       sin_neg;

  assign quadrant = phase[8:7];
  assign index    = phase[6:0];
  assign cos_mag  = {1'b0, quarter(index)};
  assign sin_mag  = {1'b0, quarter(~index)};

  // Quadrant swap and signs
  assign cos_pick  = quadrant[0] ? sin_mag : cos_mag;
  assign sin_pick  = quadrant[0] ? cos_mag : sin_mag;
  assign cos_neg   = quadrant[1] ^ quadrant[0];
  assign sin_neg   = quadrant[1];
  assign cos_value = {cos_pick ^ {9{cos_neg}}, 1'b1};
  assign sin_value = {sin_pick ^ {9{sin_neg}}, 1'b1};

endmodule
