// Chip pad ring: one pad cell per pin and the supply pads.
module pad_ring (
  // PINS
  input  wire         core_clk,
  input  wire         ring_clk,
  input  wire         adc_clk0,
  input  wire         adc_clk1,
  input  wire         adc_clk2,
  input  wire         adc_clk3,
  input  wire  [11:0] adc_lane0,
  input  wire         adc_frame0,
  input  wire  [11:0] adc_lane1,
  input  wire         adc_frame1,
  input  wire  [11:0] adc_lane2,
  input  wire         adc_frame2,
  input  wire  [11:0] adc_lane3,
  input  wire         adc_frame3,
  input  wire  [3:0]  ring_in,
  input  wire         ring_in_frame,
  input  wire         rst_n,
  input  wire         sweep_trig,
  input  wire         sweep_dir,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire  [9:0]  scan_in,
  output wire  [3:0]  ring_out,
  output wire         ring_out_frame,
  output wire         result_ready,
  output wire  [9:0]  scan_out,

  // CORE SIDE
  output logic        core_clk_core,
  output logic        ring_clk_core,
  output logic        adc_clk0_core,
  output logic        adc_clk1_core,
  output logic        adc_clk2_core,
  output logic        adc_clk3_core,
  output logic [11:0] adc_lane0_core,
  output logic        adc_frame0_core,
  output logic [11:0] adc_lane1_core,
  output logic        adc_frame1_core,
  output logic [11:0] adc_lane2_core,
  output logic        adc_frame2_core,
  output logic [11:0] adc_lane3_core,
  output logic        adc_frame3_core,
  output logic [3:0]  ring_in_core,
  output logic        ring_in_frame_core,
  output logic        rst_n_core,
  output logic        sweep_trig_core,
  output logic        sweep_dir_core,
  output logic        test_mode_core,
  output logic        scan_en_core,
  output logic [9:0]  scan_in_core,
  input  logic [3:0]  ring_out_core,
  input  logic        ring_out_frame_core,
  input  logic        result_ready_core,
  input  logic [9:0]  scan_out_core
);

  // CLOCKS
  pad_in  u_pad_core_clk (.pad(core_clk), .core(core_clk_core));
  pad_in  u_pad_ring_clk (.pad(ring_clk), .core(ring_clk_core));
  pad_in  u_pad_adc_clk0 (.pad(adc_clk0), .core(adc_clk0_core));
  pad_in  u_pad_adc_clk1 (.pad(adc_clk1), .core(adc_clk1_core));
  pad_in  u_pad_adc_clk2 (.pad(adc_clk2), .core(adc_clk2_core));
  pad_in  u_pad_adc_clk3 (.pad(adc_clk3), .core(adc_clk3_core));

  // ADC 0
  pad_in  u_pad_adc_frame0 (.pad(adc_frame0), .core(adc_frame0_core));
  pad_in  u_pad_adc_lane0_0 (.pad(adc_lane0[0]), .core(adc_lane0_core[0]));
  pad_in  u_pad_adc_lane0_1 (.pad(adc_lane0[1]), .core(adc_lane0_core[1]));
  pad_in  u_pad_adc_lane0_2 (.pad(adc_lane0[2]), .core(adc_lane0_core[2]));
  pad_in  u_pad_adc_lane0_3 (.pad(adc_lane0[3]), .core(adc_lane0_core[3]));
  pad_in  u_pad_adc_lane0_4 (.pad(adc_lane0[4]), .core(adc_lane0_core[4]));
  pad_in  u_pad_adc_lane0_5 (.pad(adc_lane0[5]), .core(adc_lane0_core[5]));
  pad_in  u_pad_adc_lane0_6 (.pad(adc_lane0[6]), .core(adc_lane0_core[6]));
  pad_in  u_pad_adc_lane0_7 (.pad(adc_lane0[7]), .core(adc_lane0_core[7]));
  pad_in  u_pad_adc_lane0_8 (.pad(adc_lane0[8]), .core(adc_lane0_core[8]));
  pad_in  u_pad_adc_lane0_9 (.pad(adc_lane0[9]), .core(adc_lane0_core[9]));
  pad_in  u_pad_adc_lane0_10 (.pad(adc_lane0[10]), .core(adc_lane0_core[10]));
  pad_in  u_pad_adc_lane0_11 (.pad(adc_lane0[11]), .core(adc_lane0_core[11]));

  // ADC 1
  pad_in  u_pad_adc_frame1 (.pad(adc_frame1), .core(adc_frame1_core));
  pad_in  u_pad_adc_lane1_0 (.pad(adc_lane1[0]), .core(adc_lane1_core[0]));
  pad_in  u_pad_adc_lane1_1 (.pad(adc_lane1[1]), .core(adc_lane1_core[1]));
  pad_in  u_pad_adc_lane1_2 (.pad(adc_lane1[2]), .core(adc_lane1_core[2]));
  pad_in  u_pad_adc_lane1_3 (.pad(adc_lane1[3]), .core(adc_lane1_core[3]));
  pad_in  u_pad_adc_lane1_4 (.pad(adc_lane1[4]), .core(adc_lane1_core[4]));
  pad_in  u_pad_adc_lane1_5 (.pad(adc_lane1[5]), .core(adc_lane1_core[5]));
  pad_in  u_pad_adc_lane1_6 (.pad(adc_lane1[6]), .core(adc_lane1_core[6]));
  pad_in  u_pad_adc_lane1_7 (.pad(adc_lane1[7]), .core(adc_lane1_core[7]));
  pad_in  u_pad_adc_lane1_8 (.pad(adc_lane1[8]), .core(adc_lane1_core[8]));
  pad_in  u_pad_adc_lane1_9 (.pad(adc_lane1[9]), .core(adc_lane1_core[9]));
  pad_in  u_pad_adc_lane1_10 (.pad(adc_lane1[10]), .core(adc_lane1_core[10]));
  pad_in  u_pad_adc_lane1_11 (.pad(adc_lane1[11]), .core(adc_lane1_core[11]));

  // ADC 2
  pad_in  u_pad_adc_frame2 (.pad(adc_frame2), .core(adc_frame2_core));
  pad_in  u_pad_adc_lane2_0 (.pad(adc_lane2[0]), .core(adc_lane2_core[0]));
  pad_in  u_pad_adc_lane2_1 (.pad(adc_lane2[1]), .core(adc_lane2_core[1]));
  pad_in  u_pad_adc_lane2_2 (.pad(adc_lane2[2]), .core(adc_lane2_core[2]));
  pad_in  u_pad_adc_lane2_3 (.pad(adc_lane2[3]), .core(adc_lane2_core[3]));
  pad_in  u_pad_adc_lane2_4 (.pad(adc_lane2[4]), .core(adc_lane2_core[4]));
  pad_in  u_pad_adc_lane2_5 (.pad(adc_lane2[5]), .core(adc_lane2_core[5]));
  pad_in  u_pad_adc_lane2_6 (.pad(adc_lane2[6]), .core(adc_lane2_core[6]));
  pad_in  u_pad_adc_lane2_7 (.pad(adc_lane2[7]), .core(adc_lane2_core[7]));
  pad_in  u_pad_adc_lane2_8 (.pad(adc_lane2[8]), .core(adc_lane2_core[8]));
  pad_in  u_pad_adc_lane2_9 (.pad(adc_lane2[9]), .core(adc_lane2_core[9]));
  pad_in  u_pad_adc_lane2_10 (.pad(adc_lane2[10]), .core(adc_lane2_core[10]));
  pad_in  u_pad_adc_lane2_11 (.pad(adc_lane2[11]), .core(adc_lane2_core[11]));

  // ADC 3
  pad_in  u_pad_adc_frame3 (.pad(adc_frame3), .core(adc_frame3_core));
  pad_in  u_pad_adc_lane3_0 (.pad(adc_lane3[0]), .core(adc_lane3_core[0]));
  pad_in  u_pad_adc_lane3_1 (.pad(adc_lane3[1]), .core(adc_lane3_core[1]));
  pad_in  u_pad_adc_lane3_2 (.pad(adc_lane3[2]), .core(adc_lane3_core[2]));
  pad_in  u_pad_adc_lane3_3 (.pad(adc_lane3[3]), .core(adc_lane3_core[3]));
  pad_in  u_pad_adc_lane3_4 (.pad(adc_lane3[4]), .core(adc_lane3_core[4]));
  pad_in  u_pad_adc_lane3_5 (.pad(adc_lane3[5]), .core(adc_lane3_core[5]));
  pad_in  u_pad_adc_lane3_6 (.pad(adc_lane3[6]), .core(adc_lane3_core[6]));
  pad_in  u_pad_adc_lane3_7 (.pad(adc_lane3[7]), .core(adc_lane3_core[7]));
  pad_in  u_pad_adc_lane3_8 (.pad(adc_lane3[8]), .core(adc_lane3_core[8]));
  pad_in  u_pad_adc_lane3_9 (.pad(adc_lane3[9]), .core(adc_lane3_core[9]));
  pad_in  u_pad_adc_lane3_10 (.pad(adc_lane3[10]), .core(adc_lane3_core[10]));
  pad_in  u_pad_adc_lane3_11 (.pad(adc_lane3[11]), .core(adc_lane3_core[11]));

  // RING
  pad_in  u_pad_ring_in_0 (.pad(ring_in[0]), .core(ring_in_core[0]));
  pad_in  u_pad_ring_in_1 (.pad(ring_in[1]), .core(ring_in_core[1]));
  pad_in  u_pad_ring_in_2 (.pad(ring_in[2]), .core(ring_in_core[2]));
  pad_in  u_pad_ring_in_3 (.pad(ring_in[3]), .core(ring_in_core[3]));
  pad_in  u_pad_ring_in_frame (.pad(ring_in_frame), .core(ring_in_frame_core));
  pad_out u_pad_ring_out_0 (.core(ring_out_core[0]), .pad(ring_out[0]));
  pad_out u_pad_ring_out_1 (.core(ring_out_core[1]), .pad(ring_out[1]));
  pad_out u_pad_ring_out_2 (.core(ring_out_core[2]), .pad(ring_out[2]));
  pad_out u_pad_ring_out_3 (.core(ring_out_core[3]), .pad(ring_out[3]));
  pad_out u_pad_ring_out_frame (.core(ring_out_frame_core), .pad(ring_out_frame));

  // CONTROL
  pad_in  u_pad_rst_n (.pad(rst_n), .core(rst_n_core));
  pad_in  u_pad_sweep_trig (.pad(sweep_trig), .core(sweep_trig_core));
  pad_in  u_pad_sweep_dir (.pad(sweep_dir), .core(sweep_dir_core));
  pad_out u_pad_result_ready (.core(result_ready_core), .pad(result_ready));

  // TEST
  pad_in  u_pad_test_mode (.pad(test_mode), .core(test_mode_core));
  pad_in  u_pad_scan_en (.pad(scan_en), .core(scan_en_core));
  pad_in  u_pad_scan_in_0 (.pad(scan_in[0]), .core(scan_in_core[0]));
  pad_in  u_pad_scan_in_1 (.pad(scan_in[1]), .core(scan_in_core[1]));
  pad_in  u_pad_scan_in_2 (.pad(scan_in[2]), .core(scan_in_core[2]));
  pad_in  u_pad_scan_in_3 (.pad(scan_in[3]), .core(scan_in_core[3]));
  pad_in  u_pad_scan_in_4 (.pad(scan_in[4]), .core(scan_in_core[4]));
  pad_in  u_pad_scan_in_5 (.pad(scan_in[5]), .core(scan_in_core[5]));
  pad_in  u_pad_scan_in_6 (.pad(scan_in[6]), .core(scan_in_core[6]));
  pad_in  u_pad_scan_in_7 (.pad(scan_in[7]), .core(scan_in_core[7]));
  pad_in  u_pad_scan_in_8 (.pad(scan_in[8]), .core(scan_in_core[8]));
  pad_in  u_pad_scan_in_9 (.pad(scan_in[9]), .core(scan_in_core[9]));
  pad_out u_pad_scan_out_0 (.core(scan_out_core[0]), .pad(scan_out[0]));
  pad_out u_pad_scan_out_1 (.core(scan_out_core[1]), .pad(scan_out[1]));
  pad_out u_pad_scan_out_2 (.core(scan_out_core[2]), .pad(scan_out[2]));
  pad_out u_pad_scan_out_3 (.core(scan_out_core[3]), .pad(scan_out[3]));
  pad_out u_pad_scan_out_4 (.core(scan_out_core[4]), .pad(scan_out[4]));
  pad_out u_pad_scan_out_5 (.core(scan_out_core[5]), .pad(scan_out[5]));
  pad_out u_pad_scan_out_6 (.core(scan_out_core[6]), .pad(scan_out[6]));
  pad_out u_pad_scan_out_7 (.core(scan_out_core[7]), .pad(scan_out[7]));
  pad_out u_pad_scan_out_8 (.core(scan_out_core[8]), .pad(scan_out[8]));
  pad_out u_pad_scan_out_9 (.core(scan_out_core[9]), .pad(scan_out[9]));

  // SUPPLY PADS
  // Four of each for now. The final count and their sides follow from the IR drop analysis.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss3 ();

endmodule
