/* A small partition model in the form that write_timing_model writes, the
   good input of early_arcs_bad_inputs.sh. Written for the test. */
library (small_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }
  cell ("small") {
    pin("clk") {
      direction : input;
      capacitance : 1.0;
    }
    pin("ready") {
      direction : output;
      capacitance : 0.9;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("200.00000,210.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000");
          values("7.00000,11.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000");
          values("190.00000,205.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000");
          values("6.00000,10.00000");
        }
      }
    }
    pin("valid") {
      direction : input;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("70.00000");
        }
        fall_constraint(scalar) {
          values("72.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-50.00000");
        }
        fall_constraint(scalar) {
          values("-40.00000");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-140.00000");
        }
      }
    }
  }
}
