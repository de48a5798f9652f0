//------------------------------------------------------------------------------
// dre_power_bind_r14.sv
// Power monitor in release 1.4's partition
//------------------------------------------------------------------------------

bind dre_stripe dre_power_monitor u_power_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .row_clock   (u_rowbuf.row_clk),
  .bin_clock   (u_hist.bin_clk),
  .pixel_clock (in_data_clk),
  .din_clock   (u_rowbuf.din_clk),
  .group_clock (u_window.bank_clk),
  .group_data  ({u_window.bank_disp[3], u_window.bank_rgb[3],
                 u_window.bank_disp[2], u_window.bank_rgb[2],
                 u_window.bank_disp[1], u_window.bank_rgb[1],
                 u_window.bank_disp[0], u_window.bank_rgb[0]})
);
