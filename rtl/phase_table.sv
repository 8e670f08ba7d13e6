// Octant cosine and sine table

module phase_table (
  input  logic [7:0]  index,
  output logic [14:0] cos_value,
  output logic [14:0] sin_value
);

  // Look up round(16384 cos) and round(16384 sin) of pi index / 512
  always_comb begin
    case (index)
      8'd0: {cos_value, sin_value} = {15'd16384, 15'd0};
      8'd1: {cos_value, sin_value} = {15'd16384, 15'd101};
      8'd2: {cos_value, sin_value} = {15'd16383, 15'd201};
      8'd3: {cos_value, sin_value} = {15'd16381, 15'd302};
      8'd4: {cos_value, sin_value} = {15'd16379, 15'd402};
      8'd5: {cos_value, sin_value} = {15'd16376, 15'd503};
      8'd6: {cos_value, sin_value} = {15'd16373, 15'd603};
      8'd7: {cos_value, sin_value} = {15'd16369, 15'd704};
      8'd8: {cos_value, sin_value} = {15'd16364, 15'd804};
      8'd9: {cos_value, sin_value} = {15'd16359, 15'd904};
      8'd10: {cos_value, sin_value} = {15'd16353, 15'd1005};
      8'd11: {cos_value, sin_value} = {15'd16347, 15'd1105};
      8'd12: {cos_value, sin_value} = {15'd16340, 15'd1205};
      8'd13: {cos_value, sin_value} = {15'd16332, 15'd1306};
      8'd14: {cos_value, sin_value} = {15'd16324, 15'd1406};
      8'd15: {cos_value, sin_value} = {15'd16315, 15'd1506};
      8'd16: {cos_value, sin_value} = {15'd16305, 15'd1606};
      8'd17: {cos_value, sin_value} = {15'd16295, 15'd1706};
      8'd18: {cos_value, sin_value} = {15'd16284, 15'd1806};
      8'd19: {cos_value, sin_value} = {15'd16273, 15'd1906};
      8'd20: {cos_value, sin_value} = {15'd16261, 15'd2006};
      8'd21: {cos_value, sin_value} = {15'd16248, 15'd2105};
      8'd22: {cos_value, sin_value} = {15'd16235, 15'd2205};
      8'd23: {cos_value, sin_value} = {15'd16221, 15'd2305};
      8'd24: {cos_value, sin_value} = {15'd16207, 15'd2404};
      8'd25: {cos_value, sin_value} = {15'd16192, 15'd2503};
      8'd26: {cos_value, sin_value} = {15'd16176, 15'd2603};
      8'd27: {cos_value, sin_value} = {15'd16160, 15'd2702};
      8'd28: {cos_value, sin_value} = {15'd16143, 15'd2801};
      8'd29: {cos_value, sin_value} = {15'd16125, 15'd2900};
      8'd30: {cos_value, sin_value} = {15'd16107, 15'd2999};
      8'd31: {cos_value, sin_value} = {15'd16088, 15'd3098};
      8'd32: {cos_value, sin_value} = {15'd16069, 15'd3196};
      8'd33: {cos_value, sin_value} = {15'd16049, 15'd3295};
      8'd34: {cos_value, sin_value} = {15'd16029, 15'd3393};
      8'd35: {cos_value, sin_value} = {15'd16008, 15'd3492};
      8'd36: {cos_value, sin_value} = {15'd15986, 15'd3590};
      8'd37: {cos_value, sin_value} = {15'd15964, 15'd3688};
      8'd38: {cos_value, sin_value} = {15'd15941, 15'd3786};
      8'd39: {cos_value, sin_value} = {15'd15917, 15'd3883};
      8'd40: {cos_value, sin_value} = {15'd15893, 15'd3981};
      8'd41: {cos_value, sin_value} = {15'd15868, 15'd4078};
      8'd42: {cos_value, sin_value} = {15'd15843, 15'd4176};
      8'd43: {cos_value, sin_value} = {15'd15817, 15'd4273};
      8'd44: {cos_value, sin_value} = {15'd15791, 15'd4370};
      8'd45: {cos_value, sin_value} = {15'd15763, 15'd4467};
      8'd46: {cos_value, sin_value} = {15'd15736, 15'd4563};
      8'd47: {cos_value, sin_value} = {15'd15707, 15'd4660};
      8'd48: {cos_value, sin_value} = {15'd15679, 15'd4756};
      8'd49: {cos_value, sin_value} = {15'd15649, 15'd4852};
      8'd50: {cos_value, sin_value} = {15'd15619, 15'd4948};
      8'd51: {cos_value, sin_value} = {15'd15588, 15'd5044};
      8'd52: {cos_value, sin_value} = {15'd15557, 15'd5139};
      8'd53: {cos_value, sin_value} = {15'd15525, 15'd5235};
      8'd54: {cos_value, sin_value} = {15'd15493, 15'd5330};
      8'd55: {cos_value, sin_value} = {15'd15460, 15'd5425};
      8'd56: {cos_value, sin_value} = {15'd15426, 15'd5520};
      8'd57: {cos_value, sin_value} = {15'd15392, 15'd5614};
      8'd58: {cos_value, sin_value} = {15'd15357, 15'd5708};
      8'd59: {cos_value, sin_value} = {15'd15322, 15'd5803};
      8'd60: {cos_value, sin_value} = {15'd15286, 15'd5897};
      8'd61: {cos_value, sin_value} = {15'd15250, 15'd5990};
      8'd62: {cos_value, sin_value} = {15'd15213, 15'd6084};
      8'd63: {cos_value, sin_value} = {15'd15175, 15'd6177};
      8'd64: {cos_value, sin_value} = {15'd15137, 15'd6270};
      8'd65: {cos_value, sin_value} = {15'd15098, 15'd6363};
      8'd66: {cos_value, sin_value} = {15'd15059, 15'd6455};
      8'd67: {cos_value, sin_value} = {15'd15019, 15'd6547};
      8'd68: {cos_value, sin_value} = {15'd14978, 15'd6639};
      8'd69: {cos_value, sin_value} = {15'd14937, 15'd6731};
      8'd70: {cos_value, sin_value} = {15'd14896, 15'd6823};
      8'd71: {cos_value, sin_value} = {15'd14854, 15'd6914};
      8'd72: {cos_value, sin_value} = {15'd14811, 15'd7005};
      8'd73: {cos_value, sin_value} = {15'd14768, 15'd7096};
      8'd74: {cos_value, sin_value} = {15'd14724, 15'd7186};
      8'd75: {cos_value, sin_value} = {15'd14680, 15'd7276};
      8'd76: {cos_value, sin_value} = {15'd14635, 15'd7366};
      8'd77: {cos_value, sin_value} = {15'd14589, 15'd7456};
      8'd78: {cos_value, sin_value} = {15'd14543, 15'd7545};
      8'd79: {cos_value, sin_value} = {15'd14497, 15'd7635};
      8'd80: {cos_value, sin_value} = {15'd14449, 15'd7723};
      8'd81: {cos_value, sin_value} = {15'd14402, 15'd7812};
      8'd82: {cos_value, sin_value} = {15'd14354, 15'd7900};
      8'd83: {cos_value, sin_value} = {15'd14305, 15'd7988};
      8'd84: {cos_value, sin_value} = {15'd14256, 15'd8076};
      8'd85: {cos_value, sin_value} = {15'd14206, 15'd8163};
      8'd86: {cos_value, sin_value} = {15'd14155, 15'd8250};
      8'd87: {cos_value, sin_value} = {15'd14104, 15'd8337};
      8'd88: {cos_value, sin_value} = {15'd14053, 15'd8423};
      8'd89: {cos_value, sin_value} = {15'd14001, 15'd8509};
      8'd90: {cos_value, sin_value} = {15'd13949, 15'd8595};
      8'd91: {cos_value, sin_value} = {15'd13896, 15'd8680};
      8'd92: {cos_value, sin_value} = {15'd13842, 15'd8765};
      8'd93: {cos_value, sin_value} = {15'd13788, 15'd8850};
      8'd94: {cos_value, sin_value} = {15'd13733, 15'd8935};
      8'd95: {cos_value, sin_value} = {15'd13678, 15'd9019};
      8'd96: {cos_value, sin_value} = {15'd13623, 15'd9102};
      8'd97: {cos_value, sin_value} = {15'd13567, 15'd9186};
      8'd98: {cos_value, sin_value} = {15'd13510, 15'd9269};
      8'd99: {cos_value, sin_value} = {15'd13453, 15'd9352};
      8'd100: {cos_value, sin_value} = {15'd13395, 15'd9434};
      8'd101: {cos_value, sin_value} = {15'd13337, 15'd9516};
      8'd102: {cos_value, sin_value} = {15'd13279, 15'd9598};
      8'd103: {cos_value, sin_value} = {15'd13219, 15'd9679};
      8'd104: {cos_value, sin_value} = {15'd13160, 15'd9760};
      8'd105: {cos_value, sin_value} = {15'd13100, 15'd9841};
      8'd106: {cos_value, sin_value} = {15'd13039, 15'd9921};
      8'd107: {cos_value, sin_value} = {15'd12978, 15'd10001};
      8'd108: {cos_value, sin_value} = {15'd12916, 15'd10080};
      8'd109: {cos_value, sin_value} = {15'd12854, 15'd10159};
      8'd110: {cos_value, sin_value} = {15'd12792, 15'd10238};
      8'd111: {cos_value, sin_value} = {15'd12729, 15'd10316};
      8'd112: {cos_value, sin_value} = {15'd12665, 15'd10394};
      8'd113: {cos_value, sin_value} = {15'd12601, 15'd10471};
      8'd114: {cos_value, sin_value} = {15'd12537, 15'd10549};
      8'd115: {cos_value, sin_value} = {15'd12472, 15'd10625};
      8'd116: {cos_value, sin_value} = {15'd12406, 15'd10702};
      8'd117: {cos_value, sin_value} = {15'd12340, 15'd10778};
      8'd118: {cos_value, sin_value} = {15'd12274, 15'd10853};
      8'd119: {cos_value, sin_value} = {15'd12207, 15'd10928};
      8'd120: {cos_value, sin_value} = {15'd12140, 15'd11003};
      8'd121: {cos_value, sin_value} = {15'd12072, 15'd11077};
      8'd122: {cos_value, sin_value} = {15'd12004, 15'd11151};
      8'd123: {cos_value, sin_value} = {15'd11935, 15'd11224};
      8'd124: {cos_value, sin_value} = {15'd11866, 15'd11297};
      8'd125: {cos_value, sin_value} = {15'd11797, 15'd11370};
      8'd126: {cos_value, sin_value} = {15'd11727, 15'd11442};
      8'd127: {cos_value, sin_value} = {15'd11656, 15'd11514};
      8'd128: {cos_value, sin_value} = {15'd11585, 15'd11585};
      default: {cos_value, sin_value} = 30'd0;
    endcase
  end

endmodule
