/* ============================================================================
   handoff_bad_supply_slow.lib : timing view with faulty supply declarations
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
  voltage_map ("VDD", 0.7);
  voltage_map ("VSS", 0.0);

  type (d) {
    base_type  : array;
    data_type  : bit;
    bit_width  : 2;
    bit_from   : 1;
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
      related_power_pin  : "VDD";
      direction          : input;
      clock              : true;
      capacitance        : 0.5;
    }
    pg_pin ("VDD") {
      voltage_name       : "VDD";
      pg_type            : primary_ground;
    }
    pin ("VSS") {
      direction          : input;
      capacitance        : 0.0;
    }
    bus ("d") {
      bus_type           : d;
      related_power_pin  : "VDD";
      related_ground_pin : "VSS";
      direction          : input;
      capacitance        : 0.5;
    }
    bus ("q") {
      bus_type           : q;
      related_power_pin  : "VDD";
      related_ground_pin : "VSS";
      direction          : output;
    }
  }
}
