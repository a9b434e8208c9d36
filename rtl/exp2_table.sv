// exp2 interpolation table
module exp2_table (
  input  logic [5:0]  index,
  output logic [23:0] entry,
  output logic [16:0] slope
);

  // Entries are round(2^(23 - index/64)), and slope is the drop to the next entry.
  always_comb begin
    case (index)
      6'd0: begin
        entry = 24'd8388608;
        slope = 17'd90362;
      end
      6'd1: begin
        entry = 24'd8298246;
        slope = 17'd89389;
      end
      6'd2: begin
        entry = 24'd8208857;
        slope = 17'd88425;
      end
      6'd3: begin
        entry = 24'd8120432;
        slope = 17'd87473;
      end
      6'd4: begin
        entry = 24'd8032959;
        slope = 17'd86531;
      end
      6'd5: begin
        entry = 24'd7946428;
        slope = 17'd85599;
      end
      6'd6: begin
        entry = 24'd7860829;
        slope = 17'd84677;
      end
      6'd7: begin
        entry = 24'd7776152;
        slope = 17'd83765;
      end
      6'd8: begin
        entry = 24'd7692387;
        slope = 17'd82862;
      end
      6'd9: begin
        entry = 24'd7609525;
        slope = 17'd81970;
      end
      6'd10: begin
        entry = 24'd7527555;
        slope = 17'd81086;
      end
      6'd11: begin
        entry = 24'd7446469;
        slope = 17'd80214;
      end
      6'd12: begin
        entry = 24'd7366255;
        slope = 17'd79349;
      end
      6'd13: begin
        entry = 24'd7286906;
        slope = 17'd78494;
      end
      6'd14: begin
        entry = 24'd7208412;
        slope = 17'd77649;
      end
      6'd15: begin
        entry = 24'd7130763;
        slope = 17'd76813;
      end
      6'd16: begin
        entry = 24'd7053950;
        slope = 17'd75985;
      end
      6'd17: begin
        entry = 24'd6977965;
        slope = 17'd75166;
      end
      6'd18: begin
        entry = 24'd6902799;
        slope = 17'd74357;
      end
      6'd19: begin
        entry = 24'd6828442;
        slope = 17'd73556;
      end
      6'd20: begin
        entry = 24'd6754886;
        slope = 17'd72764;
      end
      6'd21: begin
        entry = 24'd6682122;
        slope = 17'd71979;
      end
      6'd22: begin
        entry = 24'd6610143;
        slope = 17'd71205;
      end
      6'd23: begin
        entry = 24'd6538938;
        slope = 17'd70437;
      end
      6'd24: begin
        entry = 24'd6468501;
        slope = 17'd69679;
      end
      6'd25: begin
        entry = 24'd6398822;
        slope = 17'd68928;
      end
      6'd26: begin
        entry = 24'd6329894;
        slope = 17'd68185;
      end
      6'd27: begin
        entry = 24'd6261709;
        slope = 17'd67451;
      end
      6'd28: begin
        entry = 24'd6194258;
        slope = 17'd66725;
      end
      6'd29: begin
        entry = 24'd6127533;
        slope = 17'd66005;
      end
      6'd30: begin
        entry = 24'd6061528;
        slope = 17'd65295;
      end
      6'd31: begin
        entry = 24'd5996233;
        slope = 17'd64591;
      end
      6'd32: begin
        entry = 24'd5931642;
        slope = 17'd63896;
      end
      6'd33: begin
        entry = 24'd5867746;
        slope = 17'd63207;
      end
      6'd34: begin
        entry = 24'd5804539;
        slope = 17'd62527;
      end
      6'd35: begin
        entry = 24'd5742012;
        slope = 17'd61853;
      end
      6'd36: begin
        entry = 24'd5680159;
        slope = 17'd61186;
      end
      6'd37: begin
        entry = 24'd5618973;
        slope = 17'd60528;
      end
      6'd38: begin
        entry = 24'd5558445;
        slope = 17'd59875;
      end
      6'd39: begin
        entry = 24'd5498570;
        slope = 17'd59231;
      end
      6'd40: begin
        entry = 24'd5439339;
        slope = 17'd58592;
      end
      6'd41: begin
        entry = 24'd5380747;
        slope = 17'd57961;
      end
      6'd42: begin
        entry = 24'd5322786;
        slope = 17'd57337;
      end
      6'd43: begin
        entry = 24'd5265449;
        slope = 17'd56720;
      end
      6'd44: begin
        entry = 24'd5208729;
        slope = 17'd56108;
      end
      6'd45: begin
        entry = 24'd5152621;
        slope = 17'd55504;
      end
      6'd46: begin
        entry = 24'd5097117;
        slope = 17'd54906;
      end
      6'd47: begin
        entry = 24'd5042211;
        slope = 17'd54315;
      end
      6'd48: begin
        entry = 24'd4987896;
        slope = 17'd53729;
      end
      6'd49: begin
        entry = 24'd4934167;
        slope = 17'd53151;
      end
      6'd50: begin
        entry = 24'd4881016;
        slope = 17'd52578;
      end
      6'd51: begin
        entry = 24'd4828438;
        slope = 17'd52012;
      end
      6'd52: begin
        entry = 24'd4776426;
        slope = 17'd51452;
      end
      6'd53: begin
        entry = 24'd4724974;
        slope = 17'd50897;
      end
      6'd54: begin
        entry = 24'd4674077;
        slope = 17'd50349;
      end
      6'd55: begin
        entry = 24'd4623728;
        slope = 17'd49807;
      end
      6'd56: begin
        entry = 24'd4573921;
        slope = 17'd49270;
      end
      6'd57: begin
        entry = 24'd4524651;
        slope = 17'd48740;
      end
      6'd58: begin
        entry = 24'd4475911;
        slope = 17'd48214;
      end
      6'd59: begin
        entry = 24'd4427697;
        slope = 17'd47695;
      end
      6'd60: begin
        entry = 24'd4380002;
        slope = 17'd47182;
      end
      6'd61: begin
        entry = 24'd4332820;
        slope = 17'd46673;
      end
      6'd62: begin
        entry = 24'd4286147;
        slope = 17'd46170;
      end
      6'd63: begin
        entry = 24'd4239977;
        slope = 17'd45673;
      end
    endcase
  end

endmodule
