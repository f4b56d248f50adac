module truncated (core_clk,
    core_rst_n,
    reg_clk,
    reg_rst_n,
    scan_en,
    scan_in,
    test_mode,
    ready_d,
    ready_seen,
    scan_out);
 input core_clk;
 input core_rst_n;
 input reg_clk;
 input reg_rst_n;
 input scan_en;
 input scan_in;
