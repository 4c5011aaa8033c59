/* ============================================================================
   handoff_bad_slow.lib : timing view with bus d one bit too wide
   ============================================================================ */

library (handoff_bad_slow) {
  delay_model               : table_lookup;
  time_unit                 : "1ps";
  voltage_unit              : "1V";
  current_unit              : "1mA";
  pulling_resistance_unit   : "1kohm";
  leakage_power_unit        : "1pW";
  capacitive_load_unit (1,fF);
  nom_process               : 1.0;
  nom_temperature           : 100.0;
  nom_voltage               : 0.63;

  type (d) {
    base_type  : array;
    data_type  : bit;
    bit_width  : 3;
    bit_from   : 2;
    bit_to     : 0;
    downto     : true;
  }
  type (q) {
    base_type  : array;
    data_type  : bit;
    bit_width  : 2;
    bit_from   : 1;
    bit_to     : 0;
    downto     : true;
  }

  cell (handoff_bad) {
    area : 9.3312;
    pin ("clk") {
      direction   : input;
      clock       : true;
      capacitance : 0.5;
    }
    pin ("VDD") {
      direction   : input;
      capacitance : 0.0;
    }
    pin ("VSS") {
      direction   : input;
      capacitance : 0.0;
    }
    bus ("d") {
      bus_type    : d;
      direction   : input;
      capacitance : 0.5;
    }
    bus ("q") {
      bus_type    : q;
      direction   : output;
    }
  }
}
