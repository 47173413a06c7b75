/* A cell whose function uses an operator that Liberty does not have */
library (eco_patch_case) {
  cell (ODDx1_case) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A # B";
    }
  }
}
