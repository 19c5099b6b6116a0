/* Bad input for scripts/handoff_views.py, written by hand: the fast view carries the slow view's
   clock-to-output, as a view written with both corners loaded can. The check must fail on corner_order. */
library (fantail_l1d) {
  time_unit : "1ps";
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell (fantail_l1d) {
    pin("clk") {
      direction : input;
    }
    pin("rsp_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_6) {
 values("501.22,501.22");
        }
        cell_fall(template_6) {
 values("498.10,498.10");
        }
      }
    }
  }
}
