/* Cut down from porphyry_fac_func_ss.lib of make views, for the self-test of scripts/compare_liberty.py. */
library (porphyry_fac_func_ss) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.661");
    index_2("0.2437,11.52,46.08,184.32,368.64");
  }
  lu_table_template(template_4) {
    variable_1 : total_output_net_capacitance;
    index_1("0.2437,5.76,11.52,23.04,46.08,92.16,184.32,368.64");
  }
  lu_table_template(template_5) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.661");
    index_2("0.2437,11.52,23.04,46.08,184.32,368.64");
  }
  lu_table_template(template_6) {
    variable_1 : total_output_net_capacitance;
    index_1("0.2437,5.76,23.04,46.08,92.16,184.32,368.64");
  }
  lu_table_template(template_7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.661");
    index_2("0.2437,23.04,184.32,368.64");
  }
  lu_table_template(template_8) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.661");
    index_2("0,5,10,20,40,80,160,319.834");
  }
  lu_table_template(template_13) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.661");
  }
  lu_table_template(template_14) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.661");
  }
  cell ("porphyry_fac") {
    area : 11022.880;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("cfg_in_valid") {
      direction : input;
      capacitance : 0.6782;
      rise_capacitance : 0.678212;
      rise_capacitance_range (0.538538, 0.678212);
      fall_capacitance : 0.677462;
      fall_capacitance_range (0.531928, 0.677462);
      max_transition : 319.83392;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_8) {
 values("136.04,134.4,132.75,129.3,121.91,108.71,90.08,64.29",\
 "137.51,135.86,134.21,130.77,123.38,110.17,91.55,65.76",\
 "138.98,137.34,135.69,132.24,124.85,111.65,93.02,67.23",\
 "142.15,140.5,138.85,135.41,128.02,114.81,96.18,70.4",\
 "148.54,146.89,145.24,141.8,134.41,121.2,102.57,76.79",\
 "157.36,155.72,154.07,150.62,143.23,130.03,111.4,85.61",\
 "169.18,167.53,165.89,162.44,155.05,141.84,123.22,97.43",\
 "184.13,182.48,180.84,177.39,170,156.8,138.17,112.38");
        }
        fall_constraint(template_8) {
 values("134.64,133.1,131.55,128.24,121.09,107.26,86.87,59.65",\
 "136.11,134.56,133.02,129.71,122.56,108.73,88.34,61.12",\
 "137.58,136.04,134.49,131.18,124.03,110.2,89.81,62.6",\
 "140.75,139.2,137.66,134.35,127.19,113.37,92.97,65.76",\
 "147.14,145.59,144.05,140.74,133.59,119.76,99.37,72.15",\
 "155.96,154.42,152.87,149.56,142.41,128.58,108.19,80.97",\
 "167.78,166.24,164.69,161.38,154.23,140.4,120.01,92.79",\
 "182.73,181.19,179.64,176.33,169.18,155.35,134.96,107.74");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_8) {
 values("-56.46,-54.64,-52.82,-49.01,-40.84,-26.25,-5.63,22.95",\
 "-57.79,-55.97,-54.14,-50.34,-42.17,-27.58,-6.96,21.63",\
 "-59.12,-57.3,-55.48,-51.67,-43.5,-28.91,-8.29,20.29",\
 "-61.98,-60.16,-58.34,-54.53,-46.37,-31.78,-11.15,17.43",\
 "-67.78,-65.96,-64.13,-60.32,-52.16,-37.57,-16.95,11.64",\
 "-75.76,-73.94,-72.11,-68.31,-60.14,-45.55,-24.93,3.66",\
 "-86.45,-84.63,-82.81,-79,-70.83,-56.24,-35.62,-7.04",\
 "-99.98,-98.16,-96.33,-92.52,-84.36,-69.77,-49.14,-20.56");
        }
        fall_constraint(template_8) {
 values("-42.34,-40.63,-38.92,-35.26,-27.36,-12.09,10.48,40.6",\
 "-43.66,-41.96,-40.25,-36.59,-28.69,-13.41,9.16,39.27",\
 "-45,-43.29,-41.58,-37.92,-30.02,-14.74,7.83,37.94",\
 "-47.86,-46.16,-44.45,-40.79,-32.89,-17.61,4.96,35.07",\
 "-53.65,-51.95,-50.24,-46.58,-38.68,-23.4,-0.83,29.28",\
 "-61.64,-59.93,-58.22,-54.56,-46.66,-31.38,-8.81,21.3",\
 "-72.33,-70.62,-68.91,-65.25,-57.35,-42.07,-19.5,10.61",\
 "-85.85,-84.15,-82.44,-78.78,-70.88,-55.6,-33.03,-2.92");
        }
      }
    }
    pin("cfg_in_ready") {
      direction : output;
      capacitance : 0.2437;
      rise_capacitance : 0.243724;
      rise_capacitance_range (0.243724, 0.243724);
      fall_capacitance : 0.243724;
      fall_capacitance_range (0.243724, 0.243724);
      max_transition : 320.00000;
      max_capacitance : 368.64001;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_3) {
 values("329.49,335.55,351.13,410.89,490.42",\
 "341.4,347.46,363.04,422.8,502.33",\
 "349.8,355.86,371.45,431.2,510.73",\
 "361.05,367.11,382.7,442.46,521.99",\
 "375.29,381.35,396.94,456.7,536.23");
        }
        rise_transition(template_4) {
 values("6.26,11.26,17.06,29.14,53.88,104.09,205.24,408.09");
        }
        cell_fall(template_5) {
 values("333.8,339.35,344.04,352.36,398.57,459.72",\
 "345.71,351.27,355.95,364.27,410.48,471.63",\
 "354.11,359.67,364.35,372.67,418.88,480.03",\
 "365.36,370.92,375.61,383.93,430.13,491.28",\
 "379.6,385.16,389.84,398.17,444.37,505.52");
        }
        fall_transition(template_6) {
 values("6.91,10.68,24.73,44.08,83.58,163.4,323.94");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_7) {
 values("403.02,414.46,484.38,563.91",\
 "414.92,426.36,496.28,575.81",\
 "423.33,434.77,504.69,584.21",\
 "434.58,446.02,515.94,595.47",\
 "448.82,460.26,530.18,609.71");
        }
        rise_transition(template_4) {
 values("6.4,11.37,17.14,29.18,53.91,104.11,205.24,408.09");
        }
        cell_fall(template_3) {
 values("400.71,406.27,419.26,465.45,526.6",\
 "412.61,418.17,431.16,477.35,538.5",\
 "421.02,426.57,439.57,485.76,546.9",\
 "432.27,437.83,450.82,497.01,558.16",\
 "446.51,452.07,465.06,511.25,572.4");
        }
        fall_transition(template_4) {
 values("7.13,10.87,15.43,24.87,44.2,83.68,163.5,324.03");
        }
      }
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.4136;
      rise_capacitance : 1.413586;
      rise_capacitance_range (1.121070, 1.413586);
      fall_capacitance : 1.412686;
      fall_capacitance_range (1.110646, 1.412686);
      max_transition : 319.66101;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_13) {
 values("118.3,118.42,118.55,118.88,118.99,117.64,115.28,110.21");
        }
        fall_constraint(template_13) {
 values("109.67,109.82,109.98,110.26,111.39,114.66,119.63,128.22");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("954.54346");
        }
        fall_constraint(scalar) {
          values("954.54346");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_14) {
 values("206.06,207.46,208.86,211.87,217.97,226.37,237.62,251.84");
        }
        cell_fall(template_14) {
 values("219.35,220.76,222.18,225.17,231.78,242.49,257.41,278.49");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_14) {
 values("250.49,251.89,253.29,256.31,262.39,270.8,282.06,296.3");
        }
        cell_fall(template_14) {
 values("266.54,267.96,269.37,272.37,278.97,289.68,304.59,325.64");
        }
      }
    }
    pin("core_rst_n") {
      direction : input;
      capacitance : 0.7101;
      rise_capacitance : 0.710081;
      rise_capacitance_range (0.570407, 0.710081);
      fall_capacitance : 0.709331;
      fall_capacitance_range (0.563797, 0.709331);
      max_transition : 319.82568;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.6834;
      rise_capacitance : 0.683448;
      rise_capacitance_range (0.543763, 0.683448);
      fall_capacitance : 0.683323;
      fall_capacitance_range (0.537733, 0.683323);
      max_transition : 319.83170;
    }
  }
}
