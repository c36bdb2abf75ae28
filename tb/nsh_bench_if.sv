interface nsh_bench_if;
  logic core_clk;
  logic buf_clk;
  logic core_rst_n = 1'b0;
  logic buf_rst_n = 1'b0;
endinterface
