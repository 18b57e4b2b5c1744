/* Cut from the timing view of the routed block, for the view check's tests */
library (fxdm_ff) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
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
  nom_temperature : 0.0;
  nom_voltage : 0.77;

  voltage_map("VDD", 0.77);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.607");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.607");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.611");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.611");
  }
  lu_table_template(template_11) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.607");
    index_2("0,5,10,20,40,80,160,319.811");
  }
  lu_table_template(template_14) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,319.611");
    index_2("2.8236,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_15) {
    variable_1 : total_output_net_capacitance;
    index_1("2.8236,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_16) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,319.611");
    index_2("2.8236,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_19) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.611");
    index_2("0,5,10,20,40,80,160,319.787");
  }
  lu_table_template(template_911) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.607");
    index_2("11.1801,23.04,46.08,92.16");
  }
  lu_table_template(template_912) {
    variable_1 : total_output_net_capacitance;
    index_1("11.1801,23.04,46.08,92.16");
  }
  lu_table_template(template_913) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.607");
    index_2("8.9658,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_914) {
    variable_1 : total_output_net_capacitance;
    index_1("8.9658,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_915) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.607");
    index_2("8.9658,23.04,46.08,92.16");
  }
  type ("eg_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("fxdm") {
    area : 200.000;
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
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 1.4751;
      rise_capacitance : 1.475034;
      rise_capacitance_range (1.268702, 1.475034);
      fall_capacitance : 1.475094;
      fall_capacitance_range (1.260111, 1.475094);
      max_transition : 319.60681;
      timing() {
        related_pin : "clk_core";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("57.14,57.23,57.31,57.43,57.59,57.78,57.94,57.95");
        }
        fall_constraint(template_1) {
 values("62.37,62.86,63.35,64.25,66.05,69.59,76.26,89.03");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("453.89850");
        }
        fall_constraint(scalar) {
          values("453.89850");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("23.56,24.42,25.27,26.52,28.13,30.03,31.65,31.73");
        }
        cell_fall(template_2) {
 values("21.77,23.01,24.24,26.23,29.4,34.51,42.31,54.51");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("215.2,216.07,216.91,218.15,219.76,221.67,223.29,223.39");
        }
        cell_fall(template_2) {
 values("223.59,224.45,225.29,226.54,228.15,230.05,231.67,241.19");
        }
      }
    }
    pin("clk_mgmt") {
      direction : input;
      clock : true;
      capacitance : 1.4483;
      rise_capacitance : 1.448272;
      rise_capacitance_range (1.241940, 1.448272);
      fall_capacitance : 1.448332;
      fall_capacitance_range (1.233349, 1.448332);
      max_transition : 319.61099;
      timing() {
        related_pin : "clk_mgmt";
        timing_type : min_pulse_width;
        rise_constraint(template_3) {
 values("42.3,42.01,41.73,41.14,39.82,36.96,31.24,19.7");
        }
        fall_constraint(template_3) {
 values("41.98,42.47,42.95,43.86,45.66,49.21,55.88,68.67");
        }
      }
      timing() {
        related_pin : "clk_mgmt";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("594.24658");
        }
        fall_constraint(scalar) {
          values("594.24658");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_4) {
 values("109.04,109.89,110.74,111.99,113.6,115.52,117.15,117.27");
        }
        cell_fall(template_4) {
 values("111.75,113,114.23,116.22,119.4,124.52,132.35,144.63");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_4) {
 values("115.81,116.67,117.51,118.75,120.37,122.28,123.91,124.03");
        }
        cell_fall(template_4) {
 values("119.63,120.88,122.1,124.09,127.27,132.38,140.22,152.5");
        }
      }
    }
    pin("ig0_valid") {
      direction : input;
      capacitance : 0.7823;
      rise_capacitance : 0.782235;
      rise_capacitance_range (0.658767, 0.782235);
      fall_capacitance : 0.782292;
      fall_capacitance_range (0.650808, 0.782292);
      max_transition : 319.81064;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_11) {
 values("105.23,104.23,103.24,101.47,98.77,95.03,90.68,86.83",\
 "106.13,105.14,104.14,102.37,99.67,95.93,91.59,87.73",\
 "107.02,106.02,105.03,103.25,100.56,96.82,92.47,88.62",\
 "108.33,107.33,106.34,104.56,101.87,98.12,93.78,89.93",\
 "110.01,109.02,108.02,106.25,103.55,99.81,95.47,91.61",\
 "112.02,111.02,110.03,108.25,105.56,101.82,97.47,93.62",\
 "113.72,112.72,111.73,109.96,107.26,103.52,99.17,95.32",\
 "113.82,112.83,111.83,110.06,107.36,103.62,99.27,95.42");
        }
        fall_constraint(template_11) {
 values("112.57,111.53,110.49,108.04,103.87,97.29,87.04,71.49",\
 "113.47,112.43,111.39,108.95,104.78,98.19,87.95,72.4",\
 "114.35,113.32,112.28,109.83,105.66,99.08,88.83,73.28",\
 "115.66,114.63,113.58,111.14,106.97,100.39,90.14,74.59",\
 "117.35,116.31,115.27,112.83,108.66,102.08,91.83,76.28",\
 "119.35,118.32,117.28,114.83,110.66,104.08,93.83,78.28",\
 "121.06,120.02,118.98,116.53,112.36,105.78,95.53,79.98",\
 "121.16,120.12,119.08,116.64,112.47,105.88,95.63,80.09");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_11) {
 values("-59.63,-58.53,-57.43,-55.48,-52.5,-48.39,-43.62,-39.43",\
 "-60.44,-59.34,-58.25,-56.3,-53.32,-49.21,-44.44,-40.24",\
 "-61.24,-60.15,-59.05,-57.1,-54.12,-50.01,-45.24,-41.05",\
 "-62.43,-61.33,-60.24,-58.29,-55.31,-51.2,-46.42,-42.23",\
 "-63.96,-62.86,-61.77,-59.82,-56.84,-52.73,-47.95,-43.76",\
 "-65.78,-64.68,-63.58,-61.63,-58.65,-54.54,-49.77,-45.58",\
 "-67.32,-66.22,-65.12,-63.17,-60.19,-56.08,-51.31,-47.12",\
 "-67.41,-66.31,-65.22,-63.26,-60.28,-56.18,-51.4,-47.21");
        }
        fall_constraint(template_11) {
 values("-61.71,-60.56,-59.41,-56.72,-52.11,-44.86,-33.57,-16.48",\
 "-62.53,-61.38,-60.23,-57.53,-52.93,-45.68,-34.39,-17.3",\
 "-63.33,-62.18,-61.03,-58.34,-53.73,-46.48,-35.19,-18.1",\
 "-64.51,-63.37,-62.22,-59.52,-54.92,-47.67,-36.38,-19.29",\
 "-66.04,-64.9,-63.75,-61.05,-56.45,-49.2,-37.91,-20.82",\
 "-67.86,-66.72,-65.56,-62.87,-58.27,-51.01,-39.72,-22.63",\
 "-69.4,-68.26,-67.1,-64.41,-59.81,-52.55,-41.26,-24.17",\
 "-69.49,-68.35,-67.2,-64.5,-59.9,-52.64,-41.35,-24.26");
        }
      }
    }
    pin("reg_req") {
      direction : input;
      capacitance : 1.0462;
      rise_capacitance : 1.046220;
      rise_capacitance_range (0.917867, 1.046220);
      fall_capacitance : 1.045884;
      fall_capacitance_range (0.910559, 1.045884);
      max_transition : 319.78726;
      timing() {
        related_pin : "clk_mgmt";
        timing_type : hold_rising;
        rise_constraint(template_19) {
 values("52.98,51.5,50.03,47.32,43.63,38.78,32.6,25.5",\
 "53.88,52.4,50.93,48.22,44.54,39.68,33.5,26.4",\
 "54.76,53.29,51.82,49.1,45.42,40.57,34.39,27.29",\
 "56.07,54.6,53.13,50.41,46.73,41.87,35.69,28.6",\
 "57.76,56.29,54.82,52.11,48.42,43.57,37.39,30.29",\
 "59.77,58.3,56.83,54.11,50.43,45.57,39.39,32.3",\
 "61.48,60.01,58.54,55.83,52.14,47.29,41.11,34.01",\
 "61.61,60.13,58.66,55.95,52.27,47.41,41.23,34.13");
        }
        fall_constraint(template_19) {
 values("45.21,43.65,42.09,39.03,34.32,27.75,18.59,5.34",\
 "46.11,44.55,42.99,39.93,35.23,28.65,19.5,6.24",\
 "47,45.43,43.87,40.81,36.11,29.53,20.38,7.12",\
 "48.3,46.74,45.18,42.12,37.42,30.84,21.69,8.43",\
 "50,48.44,46.88,43.82,39.11,32.54,23.38,10.13",\
 "52,50.44,48.88,45.82,41.12,34.54,25.39,12.13",\
 "53.72,52.16,50.6,47.54,42.83,36.26,27.1,13.85",\
 "53.84,52.28,50.72,47.66,42.96,36.38,27.22,13.97");
        }
      }
      timing() {
        related_pin : "clk_mgmt";
        timing_type : setup_rising;
        rise_constraint(template_19) {
 values("227.37,229,230.63,233.61,237.69,243.06,249.91,257.81",\
 "226.56,228.19,229.81,232.8,236.87,242.24,249.1,256.99",\
 "225.76,227.38,229.01,231.99,236.07,241.44,248.29,256.19",\
 "224.57,226.2,227.82,230.81,234.88,240.25,247.11,255",\
 "223.03,224.66,226.29,229.27,233.35,238.72,245.57,253.47",\
 "221.21,222.84,224.47,227.45,231.53,236.9,243.75,251.65",\
 "219.66,221.29,222.91,225.9,229.98,235.35,242.2,250.1",\
 "219.56,221.18,222.81,225.79,229.87,235.24,242.09,249.99");
        }
        fall_constraint(template_19) {
 values("232.74,234.46,236.19,239.56,244.77,252.05,262.2,276.91",\
 "231.92,233.65,235.37,238.75,243.95,251.24,261.39,276.09",\
 "231.12,232.84,234.57,237.94,243.15,250.43,260.59,275.29",\
 "229.93,231.66,233.38,236.76,241.96,249.25,259.4,274.1",\
 "228.4,230.12,231.85,235.22,240.43,247.71,257.86,272.57",\
 "226.58,228.3,230.03,233.4,238.61,245.89,256.05,270.75",\
 "225.03,226.75,228.48,231.85,237.06,244.34,254.49,269.2",\
 "224.92,226.64,228.37,231.74,236.95,244.23,254.39,269.09");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.8836;
      rise_capacitance : 0.883511;
      rise_capacitance_range (0.760044, 0.883511);
      fall_capacitance : 0.883569;
      fall_capacitance_range (0.752085, 0.883569);
      max_transition : 319.76001;
    }
    pin("reg_ack") {
      direction : output;
      capacitance : 2.8236;
      rise_capacitance : 2.823628;
      rise_capacitance_range (2.823628, 2.823628);
      fall_capacitance : 2.823628;
      fall_capacitance_range (2.823628, 2.823628);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk_mgmt";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_14) {
 values("189.92,196.15,205.81,259.79,331.58",\
 "191.62,197.85,207.52,261.49,333.29",\
 "192.87,199.1,208.77,262.74,334.54",\
 "194.49,200.72,210.38,264.36,336.15",\
 "196.4,202.63,212.3,266.27,338.07",\
 "198.04,204.26,213.93,267.9,339.7",\
 "198.15,204.38,214.04,268.02,339.81");
        }
        rise_transition(template_15) {
 values("15.09,26.84,51.87,102.98,206.17,413.12");
        }
        cell_fall(template_16) {
 values("189.58,195.56,204.69,221.29,253.82,318.01",\
 "191.28,197.27,206.4,223,255.53,319.71",\
 "192.53,198.52,207.65,224.25,256.78,320.96",\
 "194.15,200.13,209.26,225.86,258.39,322.57",\
 "196.06,202.05,211.17,227.78,260.31,324.49",\
 "197.7,203.68,212.81,229.41,261.94,326.12",\
 "197.81,203.79,212.92,229.52,262.05,326.24");
        }
        fall_transition(template_15) {
 values("14.22,25.24,48.2,95.39,191.48,384.17");
        }
      }
      timing() {
        related_pin : "clk_mgmt";
        timing_type : rising_edge;
        cell_rise(template_16) {
 values("199.38,205.81,215.69,234.09,270.08,341.79",\
 "201.08,207.51,217.39,235.79,271.78,343.49",\
 "202.33,208.75,218.64,237.03,273.02,344.74",\
 "203.94,210.37,220.25,238.65,274.64,346.35",\
 "205.85,212.28,222.17,240.56,276.55,348.26",\
 "207.48,213.91,223.8,242.19,278.18,349.9",\
 "207.6,214.03,223.91,242.31,278.3,350.01");
        }
        rise_transition(template_15) {
 values("15.63,27.44,52.32,103.34,206.4,413.19");
        }
        cell_fall(template_16) {
 values("198.82,204.99,214.36,231.35,264.2,328.6",\
 "200.52,206.69,216.06,233.05,265.9,330.3",\
 "201.76,207.94,217.31,234.3,267.14,331.55",\
 "203.38,209.55,218.92,235.91,268.76,333.16",\
 "205.29,211.46,220.83,237.82,270.67,335.07",\
 "206.92,213.1,222.46,239.45,272.3,336.7",\
 "207.04,213.21,222.58,239.57,272.42,336.82");
        }
        fall_transition(template_15) {
 values("14.7,25.83,48.66,95.71,191.75,384.33");
        }
      }
    }
    bus("eg_valid") {
      bus_type : eg_valid;
      direction : output;
      capacitance : 0.0000;
    pin("eg_valid[1]") {
      direction : output;
      capacitance : 11.1801;
      rise_capacitance : 11.180120;
      rise_capacitance_range (11.180120, 11.180120);
      fall_capacitance : 11.180120;
      fall_capacitance_range (11.180120, 11.180120);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_911) {
 values("265.25,289.62,335.4,426",\
 "268.2,292.57,338.35,428.95",\
 "269.81,294.18,339.96,430.56",\
 "271.72,296.09,341.87,432.47",\
 "273.35,297.72,343.49,434.09",\
 "273.44,297.81,343.59,434.19");
        }
        rise_transition(template_912) {
 values("50.07,119.62,259.07,542.62");
        }
        cell_fall(template_911) {
 values("264,286.98,330.52,417.12",\
 "266.96,289.94,333.47,420.07",\
 "268.57,291.55,335.08,421.68",\
 "270.48,293.46,336.99,423.59",\
 "272.1,295.08,338.61,425.21",\
 "272.19,295.17,338.71,425.31");
        }
        fall_transition(template_912) {
 values("46.04,112.75,247.61,521.11");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_911) {
 values("276.61,300.98,346.75,437.36",\
 "279.56,303.93,349.7,440.3",\
 "281.16,305.53,351.31,441.91",\
 "283.07,307.44,353.22,443.82",\
 "284.69,309.06,354.84,445.44",\
 "284.79,309.16,354.94,445.54");
        }
        rise_transition(template_912) {
 values("50.07,119.62,259.08,542.62");
        }
        cell_fall(template_911) {
 values("275.24,298.22,341.75,428.35",\
 "278.19,301.17,344.7,431.3",\
 "279.8,302.78,346.31,432.91",\
 "281.7,304.69,348.22,434.82",\
 "283.32,306.31,349.84,436.44",\
 "283.42,306.4,349.94,436.54");
        }
        fall_transition(template_912) {
 values("46.04,112.76,247.61,521.11");
        }
      }
    }
    pin("eg_valid[0]") {
      direction : output;
      capacitance : 8.9658;
      rise_capacitance : 8.965794;
      rise_capacitance_range (8.965794, 8.965794);
      fall_capacitance : 8.965794;
      fall_capacitance_range (8.965794, 8.965794);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_913) {
 values("264.49,269.33,289.56,328.63,405.6",\
 "267.45,272.28,292.52,331.58,408.56",\
 "269.06,273.89,294.13,333.19,410.17",\
 "270.97,275.8,296.04,335.1,412.08",\
 "272.59,277.42,297.66,336.72,413.7",\
 "272.69,277.52,297.76,336.82,413.79");
        }
        rise_transition(template_914) {
 values("36.2,48.12,104.26,218.1,446.83");
        }
        cell_fall(template_915) {
 values("263.17,286.2,322.08,392.79",\
 "266.12,289.15,325.04,395.74",\
 "267.73,290.76,326.65,397.35",\
 "269.64,292.67,328.56,399.26",\
 "271.27,294.29,330.18,400.88",\
 "271.36,294.39,330.27,400.98");
        }
        fall_transition(template_914) {
 values("32.68,43.64,96.17,203.56,420.8");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_913) {
 values("275.59,280.42,300.66,339.72,416.7",\
 "278.54,283.37,303.61,342.67,419.65",\
 "280.15,284.98,305.22,344.28,421.25",\
 "282.05,286.89,307.12,346.19,423.16",\
 "283.67,288.51,308.74,347.81,424.78",\
 "283.77,288.6,308.84,347.91,424.88");
        }
        rise_transition(template_914) {
 values("36.21,48.13,104.27,218.1,446.83");
        }
        cell_fall(template_915) {
 values("274.45,297.47,333.36,404.06",\
 "277.39,300.42,336.31,407.01",\
 "279,302.03,337.92,408.62",\
 "280.91,303.94,339.82,410.53",\
 "282.53,305.56,341.44,412.15",\
 "282.63,305.65,341.54,412.25");
        }
        fall_transition(template_914) {
 values("32.68,43.65,96.17,203.56,420.8");
        }
      }
    }
    }
  }
}
