/* ============================================================================
 * bondpad_70x70_slow.lib
 * Timing view of the flow's bond pad, slow corner
 * ============================================================================ */

library (bondpad_70x70_slow) {
  delay_model             : table_lookup;
  time_unit               : "1ns";
  voltage_unit            : "1V";
  current_unit            : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit      : "1pW";
  capacitive_load_unit (1, pf);
  nom_process             : 1.0;
  nom_voltage             : 1.08;
  nom_temperature         : 125;

  /* A bond pad is metal only: one pin, no arcs */
  cell (bondpad_70x70) {
    area       : 4900.0;
    dont_use   : true;
    dont_touch : true;
    pin (pad) {
      direction   : input;
      capacitance : 0.0;
    }
  }
}
