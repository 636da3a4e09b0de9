// Engine under the testbench at the depth of the model
module push_depth;
  defparam lre_tb.dut.PUSH_DEPTH = `LRE_PUSH_DEPTH;
endmodule
