/* Test model for scripts/calibrate_model.tcl: a clock, two inputs with a
   setup and a hold arc each, and one output, in the layout that
   write_timing_model gives. */
library(calibrate_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit(1, ff);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  10.00000");
  }
  cell(calibrate_case) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("200.00000");
        }
        cell_fall(scalar) {
          values("210.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("270.00000");
        }
        cell_fall(scalar) {
          values("290.00000");
        }
      }
    }
    pin("a") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("120.00000");
        }
        fall_constraint(scalar) {
          values("130.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-80.00000");
        }
        fall_constraint(scalar) {
          values("-90.00000");
        }
      }
    }
    pin("se") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "a";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  10.00000");
          values("500.00000,550.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000,  10.00000");
          values("20.00000,80.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000,  10.00000");
          values("490.00000,540.00000");
        }
        fall_transition(template_1) {
          index_1("1.00000,  10.00000");
          values("15.00000,70.00000");
        }
      }
    }
  }
}
