/* Excerpt of the kit's fakeram7_64x256 view: header, one output arc and one input pin */
library(fakeram7_64x256) {
    time_unit : "1ns";
    nom_voltage : 0.7;
    operating_conditions(tt_1.0_25.0) {
        process : 1;
        temperature : 25.000;
        voltage : 0.7;
        tree_type : balanced_tree;
    }
    default_operating_conditions : tt_1.0_25.0;
cell(fakeram7_64x256) {
    pin(clk) {
        direction : input;
        clock : true;
    }
    bus(rd_out) {
        direction : output;
        timing() {
            related_pin : "clk" ;
            timing_type : rising_edge;
            cell_rise(fakeram7_64x256_mem_out_delay_template) {
                index_1 ("0.009, 0.227");
                index_2 ("0.005, 0.500");
                values ( \
                  "0.218, 0.218", \
                  "0.218, 0.218" \
                )
            }
            cell_fall(fakeram7_64x256_mem_out_delay_template) {
                index_1 ("0.009, 0.227");
                index_2 ("0.005, 0.500");
                values ( \
                  "0.218, 0.218", \
                  "0.218, 0.218" \
                )
            }
        }
    }
    pin(we_in) {
        direction : input;
        timing() {
            related_pin : clk;
            timing_type : setup_rising ;
            rise_constraint(fakeram7_64x256_constraint_template) {
                index_1 ("0.009, 0.227");
                index_2 ("0.009, 0.227");
                values ( \
                  "0.050, 0.050", \
                  "0.050, 0.050" \
                )
            }
        }
        timing() {
            related_pin : clk;
            timing_type : hold_rising ;
            rise_constraint(fakeram7_64x256_constraint_template) {
                index_1 ("0.009, 0.227");
                index_2 ("0.009, 0.227");
                values ( \
                  "0.050, 0.050", \
                  "0.050, 0.050" \
                )
            }
        }
    }
}
}
