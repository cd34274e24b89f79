library (pad_lib_truncated) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  time_unit : "1ns";
  voltage_unit : "1V";
  voltage_map (iovdd, 3);
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  lu_table_template (delay_template_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.1, 0.33");
    index_2 ("9, 12");
  }
  cell (sg13g2_IOPadOut16mA) {
    pin (pad) {
      direction : "output";
      is_pad : true;
      function : "c2p";
      timing () {
        related_pin : "c2p";
        cell_rise (delay_template_2x2) {
          values ( \
            "4.10066, 4.60361", \
            "4.19752, 4.69975" \
          );
        }
        rise_transition (delay_template_2x2) {
          values ( \
            "3.40974, 4.42523", \
