library(arcs) {
  time_unit : "1ps";
  lu_table_template(template_2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1("5,40");
    index_2("5,40");
  }
  cell(arcs) {
    pin("desc_valid") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("12.5,10.25",\
 "14,11.75");
        }
        fall_constraint(template_2) {
 values("13.5,11.25",\
 "15,12.75");
        }
      }
    }
    pin("res_ready") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("42.46,40.68",\
 "43.96,-14.59");
        }
        fall_constraint(template_2) {
 values("45.77,44.2",\
 "47.26,-15.47");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("320.29,322.27",\
 "318.94,320.91");
        }
        fall_constraint(template_2) {
 values("296.03,297.76",\
 "294.68,296.41");
        }
      }
    }
  }
}
