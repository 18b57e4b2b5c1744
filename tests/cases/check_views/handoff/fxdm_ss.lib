/* Cut from the timing view of the routed block, for the view check's tests */
library (fxdm_ss) {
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
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.657");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.657");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.66");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.66");
  }
  lu_table_template(template_12) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.657");
    index_2("0,5,10,20,40,80,160,319.833");
  }
  lu_table_template(template_14) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.66");
    index_2("2.8236,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_15) {
    variable_1 : total_output_net_capacitance;
    index_1("2.8236,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_16) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.66");
    index_2("2.8236,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_20) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.66");
    index_2("0,5,10,20,40,80,160,319.808");
  }
  lu_table_template(template_860) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.657");
    index_2("11.1801,23.04,46.08,92.16");
  }
  lu_table_template(template_861) {
    variable_1 : total_output_net_capacitance;
    index_1("11.1801,23.04,46.08,92.16");
  }
  lu_table_template(template_862) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.657");
    index_2("8.9658,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_863) {
    variable_1 : total_output_net_capacitance;
    index_1("8.9658,11.52,23.04,46.08,92.16");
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
      capacitance : 1.3109;
      rise_capacitance : 1.310874;
      rise_capacitance_range (1.077893, 1.310874);
      fall_capacitance : 1.310554;
      fall_capacitance_range (1.062560, 1.310554);
      max_transition : 319.65729;
      timing() {
        related_pin : "clk_core";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("101.1,101.21,101.33,101.54,101.83,102.2,102.6,102.94");
        }
        fall_constraint(template_1) {
 values("110.76,110.95,111.16,111.91,113.7,117.09,123.79,136.62");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("856.47144");
        }
        fall_constraint(scalar) {
          values("856.47144");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("37.73,38.87,40.01,42.24,45.11,48.81,52.89,56.29");
        }
        cell_fall(template_2) {
 values("37.89,39.11,40.33,43.06,47.37,53.94,64,79.25");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("329.2,330.34,331.48,333.7,336.57,340.27,344.35,347.77");
        }
        cell_fall(template_2) {
 values("340.66,341.8,342.94,345.16,348.03,351.73,355.81,359.23");
        }
      }
    }
    pin("clk_mgmt") {
      direction : input;
      clock : true;
      capacitance : 1.2841;
      rise_capacitance : 1.284112;
      rise_capacitance_range (1.051131, 1.284112);
      fall_capacitance : 1.283792;
      fall_capacitance_range (1.035798, 1.283792);
      max_transition : 319.66040;
      timing() {
        related_pin : "clk_mgmt";
        timing_type : min_pulse_width;
        rise_constraint(template_3) {
 values("72.36,72.4,72.43,72.17,71.09,68.71,63.41,52.45");
        }
        fall_constraint(template_3) {
 values("84.56,84.76,84.96,85.71,87.51,90.91,97.62,110.47");
        }
      }
      timing() {
        related_pin : "clk_mgmt";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("1054.15161");
        }
        fall_constraint(scalar) {
          values("1054.15161");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_4) {
 values("159.18,160.32,161.46,163.68,166.56,170.27,174.37,177.82");
        }
        cell_fall(template_4) {
 values("168.66,169.88,171.11,173.84,178.15,184.75,194.85,210.2");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_4) {
 values("168.88,170.02,171.16,173.37,176.25,179.95,184.05,187.5");
        }
        cell_fall(template_4) {
 values("178.06,179.28,180.5,183.23,187.54,194.13,204.24,219.59");
        }
      }
    }
    pin("ig0_valid") {
      direction : input;
      capacitance : 0.6999;
      rise_capacitance : 0.699278;
      rise_capacitance_range (0.568452, 0.699278);
      fall_capacitance : 0.699901;
      fall_capacitance_range (0.559505, 0.699901);
      max_transition : 319.83261;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_12) {
 values("116.68,115.68,114.68,112.28,107.77,101.56,93.58,84.82",\
 "117.88,116.88,115.88,113.48,108.96,102.76,94.77,86.02",\
 "119.08,118.08,117.07,114.68,110.16,103.96,95.97,87.22",\
 "121.4,120.41,119.4,117,112.49,106.28,98.3,89.55",\
 "124.42,123.42,122.41,120.02,115.5,109.3,101.31,92.56",\
 "128.3,127.3,126.3,123.9,119.39,113.18,105.2,96.45",\
 "132.59,131.6,130.59,128.19,123.68,117.47,109.49,100.74",\
 "136.19,135.19,134.18,131.78,127.27,121.06,113.08,104.33");
        }
        fall_constraint(template_12) {
 values("100.95,99.93,98.9,96.41,90.81,81.97,68.49,47.94",\
 "102.15,101.13,100.1,97.61,92.01,83.16,69.69,49.13",\
 "103.34,102.32,101.29,98.8,93.2,84.36,70.88,50.33",\
 "105.67,104.65,103.62,101.13,95.53,86.69,73.21,52.66",\
 "108.69,107.66,106.63,104.14,98.54,89.7,76.22,55.67",\
 "112.57,111.55,110.52,108.03,102.43,93.59,80.11,59.56",\
 "116.86,115.84,114.81,112.32,106.72,97.88,84.4,63.85",\
 "120.45,119.43,118.4,115.91,110.31,101.47,87.99,67.44");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_12) {
 values("-41.02,-39.91,-38.79,-36.15,-31.17,-24.32,-15.52,-5.93",\
 "-42.1,-40.99,-39.87,-37.24,-32.26,-25.4,-16.6,-7.02",\
 "-43.19,-42.07,-40.95,-38.32,-33.34,-26.48,-17.69,-8.1",\
 "-45.3,-44.19,-43.07,-40.43,-35.45,-28.59,-19.8,-10.21",\
 "-48.03,-46.92,-45.8,-43.16,-38.18,-31.32,-22.53,-12.94",\
 "-51.55,-50.43,-49.31,-46.68,-41.7,-34.84,-26.04,-16.46",\
 "-55.43,-54.32,-53.2,-50.56,-45.58,-38.73,-29.93,-20.34",\
 "-58.68,-57.57,-56.45,-53.81,-48.83,-41.98,-33.18,-23.59");
        }
        fall_constraint(template_12) {
 values("-14.48,-13.35,-12.21,-9.46,-3.28,6.5,21.36,44.01",\
 "-15.56,-14.43,-13.29,-10.54,-4.36,5.42,20.28,42.93",\
 "-16.65,-15.52,-14.38,-11.63,-5.45,4.33,19.19,41.85",\
 "-18.76,-17.63,-16.49,-13.74,-7.56,2.22,17.08,39.74",\
 "-21.49,-20.36,-19.22,-16.47,-10.29,-0.51,14.35,37.01",\
 "-25.01,-23.87,-22.74,-19.99,-13.81,-4.03,10.83,33.49",\
 "-28.89,-27.76,-26.62,-23.87,-17.69,-7.91,6.95,29.6",\
 "-32.14,-31.01,-29.87,-27.12,-20.94,-11.16,3.7,26.35");
        }
      }
    }
    pin("reg_req") {
      direction : input;
      capacitance : 0.9757;
      rise_capacitance : 0.975678;
      rise_capacitance_range (0.835993, 0.975678);
      fall_capacitance : 0.975553;
      fall_capacitance_range (0.829963, 0.975553);
      max_transition : 319.80783;
      timing() {
        related_pin : "clk_mgmt";
        timing_type : hold_rising;
        rise_constraint(template_20) {
 values("50.14,48.36,46.57,43.12,36.4,26.12,11.66,-7.88",\
 "51.33,49.55,47.77,44.31,37.59,27.31,12.85,-6.68",\
 "52.53,50.75,48.97,45.51,38.79,28.51,14.05,-5.49",\
 "54.86,53.07,51.29,47.83,41.11,30.83,16.37,-3.16",\
 "57.87,56.09,54.31,50.85,44.13,33.85,19.39,-0.15",\
 "61.76,59.98,58.2,54.74,48.02,37.74,23.28,3.75",\
 "66.07,64.28,62.5,59.05,52.32,42.05,27.59,8.05",\
 "69.68,67.9,66.12,62.66,55.94,45.66,31.2,11.66");
        }
        fall_constraint(template_20) {
 values("25.53,23.96,22.39,18.95,12.1,0.9,-13.92,-33.12",\
 "26.73,25.16,23.58,20.15,13.29,2.1,-12.73,-31.92",\
 "27.93,26.36,24.78,21.34,14.49,3.3,-11.53,-30.72",\
 "30.25,28.68,27.11,23.67,16.82,5.62,-9.21,-28.4",\
 "33.27,31.7,30.12,26.69,19.83,8.64,-6.19,-25.38",\
 "37.16,35.59,34.01,30.58,23.72,12.53,-2.3,-21.49",\
 "41.46,39.89,38.32,34.88,28.03,16.83,2,-17.19",\
 "45.08,43.51,41.93,38.5,31.64,20.45,5.62,-13.57");
        }
      }
      timing() {
        related_pin : "clk_mgmt";
        timing_type : setup_rising;
        rise_constraint(template_20) {
 values("500.08,502.06,504.03,507.84,515.26,526.62,542.61,564.29",\
 "499,500.97,502.94,506.76,514.17,525.54,541.53,563.2",\
 "497.92,499.89,501.86,505.68,513.09,524.46,540.45,562.12",\
 "495.81,497.78,499.75,503.57,510.98,522.35,538.33,560.01",\
 "493.08,495.05,497.02,500.83,508.25,519.62,535.6,557.28",\
 "489.55,491.53,493.5,497.31,504.72,516.09,532.08,553.75",\
 "485.66,487.63,489.6,493.41,500.83,512.2,528.18,549.86",\
 "482.38,484.36,486.33,490.14,497.55,508.92,524.91,546.58");
        }
        fall_constraint(template_20) {
 values("529.89,531.63,533.37,537.17,544.73,557.13,573.56,594.86",\
 "528.81,530.54,532.28,536.08,543.65,556.04,572.47,593.78",\
 "527.72,529.46,531.2,535,542.57,554.96,571.39,592.69",\
 "525.61,527.35,529.09,532.89,540.46,552.85,569.28,590.58",\
 "522.88,524.62,526.36,530.16,537.73,550.12,566.55,587.85",\
 "519.36,521.09,522.84,526.63,534.2,546.6,563.03,584.33",\
 "515.46,517.2,518.94,522.74,530.31,542.7,559.13,580.43",\
 "512.19,513.92,515.67,519.46,527.03,539.43,555.86,577.16");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.8012;
      rise_capacitance : 0.800555;
      rise_capacitance_range (0.669729, 0.800555);
      fall_capacitance : 0.801178;
      fall_capacitance_range (0.660782, 0.801178);
      max_transition : 319.78656;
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
 values("329.39,341.48,361.98,481.58,641.33",\
 "333.89,345.99,366.48,486.08,645.83",\
 "336.76,348.86,369.35,488.96,648.71",\
 "340.47,352.57,373.06,492.67,652.42",\
 "344.57,356.67,377.17,496.77,656.52",\
 "348.02,360.12,380.61,500.21,659.97");
        }
        rise_transition(template_15) {
 values("31.09,53.15,100.65,198,396.09,792.56");
        }
        cell_fall(template_16) {
 values("327.02,338.46,355.55,385.57,444.46,562.72",\
 "331.52,342.97,360.05,390.07,448.96,567.22",\
 "334.4,345.84,362.93,392.95,451.84,570.1",\
 "338.11,349.55,366.64,396.66,455.55,573.81",\
 "342.21,353.65,370.74,400.76,459.65,577.91",\
 "345.65,357.1,374.18,404.21,463.1,581.36");
        }
        fall_transition(template_15) {
 values("28.21,45.06,80.39,154.63,305.58,610.24");
        }
      }
      timing() {
        related_pin : "clk_mgmt";
        timing_type : rising_edge;
        cell_rise(template_14) {
 values("348.37,360.89,381.71,501.29,660.95",\
 "352.86,365.39,386.2,505.79,665.44",\
 "355.73,368.26,389.07,508.66,668.32",\
 "359.44,371.97,392.78,512.37,672.02",\
 "363.54,376.06,396.88,516.46,676.12",\
 "366.98,379.51,400.32,519.91,679.57");
        }
        rise_transition(template_15) {
 values("32.33,54.28,101.37,198.46,396.18,792.72");
        }
        cell_fall(template_16) {
 values("345.71,357.61,375.19,405.47,464.31,582.32",\
 "350.2,362.1,379.69,409.96,468.81,586.82",\
 "353.07,364.98,382.56,412.83,471.68,589.69",\
 "356.78,368.68,386.27,416.54,475.39,593.39",\
 "360.88,372.78,390.36,420.64,479.48,597.49",\
 "364.32,376.22,393.81,424.08,482.93,600.94");
        }
        fall_transition(template_15) {
 values("29.46,46.47,81.32,155.21,305.92,610.27");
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
        cell_rise(template_860) {
 values("437.85,483.38,567.1,732.64",\
 "442.35,487.89,571.61,737.15",\
 "445.23,490.76,574.48,740.02",\
 "448.93,494.46,578.18,743.72",\
 "453.02,498.55,582.27,747.81",\
 "456.44,501.97,585.69,751.23");
        }
        rise_transition(template_861) {
 values("97.36,210.08,431.86,876.35");
        }
        cell_fall(template_860) {
 values("428.97,464.38,529.59,657.67",\
 "433.47,468.89,534.09,662.17",\
 "436.34,471.76,536.97,665.04",\
 "440.04,475.46,540.67,668.75",\
 "444.13,479.55,544.76,672.84",\
 "447.56,482.97,548.18,676.26");
        }
        fall_transition(template_861) {
 values("76.41,167.77,348.93,713.09");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_860) {
 values("459.09,504.63,588.36,753.9",\
 "463.59,509.13,592.86,758.39",\
 "466.46,512,595.73,761.27",\
 "470.16,515.7,599.43,764.97",\
 "474.25,519.78,603.51,769.05",\
 "477.67,523.2,606.93,772.47");
        }
        rise_transition(template_861) {
 values("97.37,210.08,431.87,876.37");
        }
        cell_fall(template_860) {
 values("449.5,484.92,550.13,678.21",\
 "454,489.42,554.63,682.71",\
 "456.87,492.29,557.5,685.58",\
 "460.57,495.99,561.2,689.28",\
 "464.65,500.08,565.29,693.36",\
 "468.07,503.5,568.71,696.78");
        }
        fall_transition(template_861) {
 values("76.42,167.77,348.93,713.09");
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
        cell_rise(template_862) {
 values("439.09,449.08,491.44,573,734.21",\
 "443.59,453.59,495.94,577.5,738.71",\
 "446.46,456.46,498.82,580.37,741.59",\
 "450.16,460.16,502.52,584.07,745.29",\
 "454.25,464.25,506.61,588.16,749.38",\
 "457.68,467.67,510.03,591.58,752.8");
        }
        rise_transition(template_863) {
 values("75.88,97.75,199.43,404.43,815.13");
        }
        cell_fall(template_862) {
 values("431.86,439.74,471.79,533.16,654.62",\
 "436.36,444.24,476.29,537.66,659.13",\
 "439.24,447.11,479.17,540.54,662",\
 "442.94,450.82,482.87,544.24,665.7",\
 "447.03,454.91,486.96,548.33,669.79",\
 "450.45,458.33,490.38,551.75,673.21");
        }
        fall_transition(template_863) {
 values("58.93,75.53,155.13,316.16,639.31");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_862) {
 values("459.22,469.21,511.56,593.12,754.34",\
 "463.71,473.71,516.06,597.62,758.83",\
 "466.58,476.58,518.93,600.49,761.71",\
 "470.28,480.28,522.63,604.19,765.41",\
 "474.37,484.36,526.72,608.28,769.49",\
 "477.79,487.78,530.14,611.7,772.91");
        }
        rise_transition(template_863) {
 values("75.89,97.77,199.44,404.43,815.13");
        }
        cell_fall(template_862) {
 values("451.59,459.48,491.53,552.91,674.37",\
 "456.09,463.97,496.03,557.4,678.86",\
 "458.96,466.84,498.9,560.27,681.74",\
 "462.66,470.54,502.6,563.97,685.44",\
 "466.75,474.63,506.69,568.06,689.52",\
 "470.17,478.05,510.11,571.48,692.94");
        }
        fall_transition(template_863) {
 values("58.94,75.54,155.13,316.16,639.31");
        }
      }
    }
    }
  }
}
