library (small_seq) {
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,ff);
  nom_voltage : 0.63;
  cell (SDFHx1_ASAP7_75t_R) {
    area : 0.37908;
    pin (CLK) {
      clock : true;
      direction : input;
      capacitance : 0.5;
      internal_power () {
        when : "(D * QN)";
        related_pg_pin : VDD;
        rise_power (scalar) {
          values ( \
            "0" \
          );
        }
        fall_power (passive_power_template_7x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          values ( \
            "0.4, 0.4, 0.4, 0.4, 0.5, 0.6, 0.7" \
          );
        }
      }
      internal_power () {
        when : "(D * QN)";
        related_pg_pin : VSS;
        rise_power (scalar) {
          values ( \
            "0" \
          );
        }
        fall_power (passive_power_template_7x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          values ( \
            "0.2, 0.2, 0.2, 0.2, 0.3, 0.4, 0.5" \
          );
        }
      }
      internal_power () {
        when : "(!D * QN)";
        related_pg_pin : VDD;
        rise_power (passive_power_template_7x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          values ( \
            "0.2, 0.2, 0.2, 0.2, 0.3, 0.4, 0.5" \
          );
        }
        fall_power (passive_power_template_7x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          values ( \
            "0.4, 0.4, 0.4, 0.4, 0.5, 0.6, 0.7" \
          );
        }
      }
    }
    pin (D) {
      direction : input;
      capacitance : 0.6;
    }
  }
}
