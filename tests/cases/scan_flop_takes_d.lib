/* A scan flop whose next state still depends on D with SCE at 1, so that
   scripts/scan_select.tcl must fail on it. */
library (scan_flop_takes_d) {
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ,IQN) {
      clear : "RESET_B'";
      clocked_on : "CLK";
      next_state : "(SCE*SCD)+D";
    }
  }
}
