// ============================================================================
// free_tck.svh : free-running TCK with a one-off stretch, and launch time
// ============================================================================

  // tck_stretch lengthens the next low half once, which moves the TCK rises
  // against CLK
  realtime tck_stretch = 0.0ns;

  initial begin
    TCK = 1'b0;
    #(13.7ns);
    forever begin
      #(tck_half);
      if (!TCK && (tck_stretch > 0.0ns)) begin
        #(tck_stretch);
        tck_stretch = 0.0ns;
      end
      TCK = ~TCK;
    end
  end

  // Rise that ends the last Update-DR
  realtime launch_time  = 0.0ns;
  realtime launch_phase = 0.0ns;

  always @(u_jtag.update_entered) begin
    @(posedge TCK);
    launch_time  = $realtime;
    launch_phase = launch_time - last_clk_rise;
  end
