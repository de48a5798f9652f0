//------------------------------------------------------------------------------
// dre_power_bind_r13.sv
// Power monitor in release 1.3's partition
//------------------------------------------------------------------------------

// Every register that release 1.4 gates runs on clk here, and all 64 window
// entries take their data from the one write bus
bind dre_stripe dre_power_monitor u_power_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .row_clock   ({4{clk}}),
  .bin_clock   (clk),
  .pixel_clock (clk),
  .din_clock   (clk),
  .group_clock ({4{clk}}),
  .group_data  ({4{u_window.write_disp, u_window.write_rgb}})
);
