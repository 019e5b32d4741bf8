/* ------------------------------------------------------------------
   small_macro.lib  Black-box memory for the fault simulation checks
   ------------------------------------------------------------------ */
library (small_macro) {
  cell (test_ram) {
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (DIN) {
      direction : input;
    }
    pin (DOUT) {
      direction : output;
    }
  }
}
