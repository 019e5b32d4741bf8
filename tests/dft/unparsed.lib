/* ------------------------------------------------------------------
   unparsed.lib  Cell whose function cannot be read
   ------------------------------------------------------------------ */
library (unparsed) {
  cell (test_xor) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (X) {
      direction : output;
      function : "(A^B";
    }
  }
}
