/* A clock gate whose latch takes only GATE, so that its output with SCE at 1
   still follows GATE and scripts/gate_enables.tcl must fail on it. Read ahead
   of the kit's Liberty, which supplies every other cell. */
library (gate_ignores_test) {
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    statetable ("CLK GATE SCE", "int_GATE") {
      table : "L L - : - : L,\
               L H - : - : H,\
               H - - : - : N";
    }
    pin (int_GATE) {
      direction : "internal";
      internal_node : "int_GATE";
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : "output";
      state_function : "CLK * int_GATE";
    }
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : "input";
    }
    pin (GATE) {
      clock_gate_enable_pin : true;
      direction : "input";
    }
    pin (SCE) {
      clock_gate_test_pin : "true";
      direction : "input";
    }
  }
}
