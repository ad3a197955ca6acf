/* Thermal and droop sensor, SS corner */
/* Timing from the sensor's data sheet as quoted in the requirements: code and valid change 0.2 to 1.2 ns
   after the rising clock edge, en and sel need 0.8 ns setup and 0.3 ns hold, the sensor draws 0.5 mW from
   its own 0.7 V supply. This view gives the slowest clock-to-output figure, so that setup is timed with
   1.2 ns at SS and hold with 0.2 ns at FF. Pin capacitances, output slews and the clock pulse width are
   not in the data sheet and are our estimates. */
library (thermal_sensor_SS) {
  technology (cmos) ;
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1uA" ;
  leakage_power_unit : "1uW" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, pf) ;

  nom_process : 1 ;
  nom_temperature : 100 ;
  nom_voltage : 0.63 ;
  operating_conditions (PVT_0P63V_100C) {
    process : 1 ;
    temperature : 100 ;
    voltage : 0.63 ;
  }
  default_operating_conditions : PVT_0P63V_100C ;
  voltage_map (VDDA, 0.70) ;
  voltage_map (VSSA, 0.00) ;

  default_cell_leakage_power : 0 ;
  default_fanout_load : 1 ;
  default_inout_pin_cap : 0 ;
  default_input_pin_cap : 0.001 ;
  default_output_pin_cap : 0 ;
  default_max_transition : 0.320 ;

  slew_derate_from_library : 1.000 ;
  slew_lower_threshold_pct_fall : 10.000 ;
  slew_upper_threshold_pct_fall : 90.000 ;
  slew_lower_threshold_pct_rise : 10.000 ;
  slew_upper_threshold_pct_rise : 90.000 ;
  input_threshold_pct_fall : 50.000 ;
  input_threshold_pct_rise : 50.000 ;
  output_threshold_pct_fall : 50.000 ;
  output_threshold_pct_rise : 50.000 ;

  lu_table_template (sensor_delay) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("0.005, 0.320") ;
    index_2 ("0.001, 0.020") ;
  }
  lu_table_template (sensor_slew) {
    variable_1 : total_output_net_capacitance ;
    index_1 ("0.001, 0.020") ;
  }
  lu_table_template (sensor_constraint) {
    variable_1 : related_pin_transition ;
    variable_2 : constrained_pin_transition ;
    index_1 ("0.005, 0.320") ;
    index_2 ("0.005, 0.320") ;
  }

  type (sensor_code) {
    base_type : array ;
    data_type : bit ;
    bit_width : 12 ;
    bit_from : 11 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (sensor_select) {
    base_type : array ;
    data_type : bit ;
    bit_width : 3 ;
    bit_from : 2 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (thermal_sensor) {
    area : 900.000 ;
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;
    interface_timing : true ;
    cell_leakage_power : 500.000 ;
    leakage_power () {
      value : 500.000 ;
      related_pg_pin : VDDA ;
    }

    pg_pin (VDDA) {
      voltage_name : VDDA ;
      pg_type : primary_power ;
    }
    pg_pin (VSSA) {
      voltage_name : VSSA ;
      pg_type : primary_ground ;
    }

    pin (clk) {
      direction : input ;
      clock : true ;
      capacitance : 0.002 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
      max_transition : 0.320 ;
      min_pulse_width_high : 2.000 ;
      min_pulse_width_low : 2.000 ;
    }

    pin (en) {
      direction : input ;
      capacitance : 0.001 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
      max_transition : 0.320 ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (sensor_constraint) {
          values ("0.800, 0.800", "0.800, 0.800") ;
        }
        fall_constraint (sensor_constraint) {
          values ("0.800, 0.800", "0.800, 0.800") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (sensor_constraint) {
          values ("0.300, 0.300", "0.300, 0.300") ;
        }
        fall_constraint (sensor_constraint) {
          values ("0.300, 0.300", "0.300, 0.300") ;
        }
      }
    }

    bus (sel) {
      bus_type : sensor_select ;
      direction : input ;
      capacitance : 0.001 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
      max_transition : 0.320 ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (sensor_constraint) {
          values ("0.800, 0.800", "0.800, 0.800") ;
        }
        fall_constraint (sensor_constraint) {
          values ("0.800, 0.800", "0.800, 0.800") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (sensor_constraint) {
          values ("0.300, 0.300", "0.300, 0.300") ;
        }
        fall_constraint (sensor_constraint) {
          values ("0.300, 0.300", "0.300, 0.300") ;
        }
      }
    }

    bus (code) {
      bus_type : sensor_code ;
      direction : output ;
      max_capacitance : 0.020 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (sensor_delay) {
          values ("1.200, 1.200", "1.200, 1.200") ;
        }
        cell_fall (sensor_delay) {
          values ("1.200, 1.200", "1.200, 1.200") ;
        }
        rise_transition (sensor_slew) {
          values ("0.015, 0.060") ;
        }
        fall_transition (sensor_slew) {
          values ("0.015, 0.060") ;
        }
      }
    }

    pin (valid) {
      direction : output ;
      max_capacitance : 0.020 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (sensor_delay) {
          values ("1.200, 1.200", "1.200, 1.200") ;
        }
        cell_fall (sensor_delay) {
          values ("1.200, 1.200", "1.200, 1.200") ;
        }
        rise_transition (sensor_slew) {
          values ("0.015, 0.060") ;
        }
        fall_transition (sensor_slew) {
          values ("0.015, 0.060") ;
        }
      }
    }
  }
}
