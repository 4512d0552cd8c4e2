module model_top (core_clk, ray_valid, result_valid);
  input core_clk;
  input ray_valid;
  output result_valid;

  rtu block (.core_clk(core_clk), .ray_valid(ray_valid), .result_valid(result_valid));
endmodule
