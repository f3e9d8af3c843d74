/* Case input of the Liberty comparison: a cell with one input and one output arc */
library(case_SS) {
  cell(case) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("250.0,260.0");
        }
      }
    }
    bus("data") {
      pin("data[0]") {
        direction : input;
        timing() {
          timing_type : setup_rising;
          rise_constraint(template_1) {
 values("10.0,12.0",\
 "14.0,16.0");
          }
        }
      }
    }
    pin("valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_3) {
 values("300.0,320.0");
        }
      }
    }
  }
}
