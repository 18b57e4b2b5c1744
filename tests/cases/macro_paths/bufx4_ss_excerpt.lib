/* Excerpt of the kit's asap7sc7p5t_INVBUF_RVT_SS view: BUFx4_ASAP7_75t_R, first table row */
library (asap7sc7p5t_INVBUF_RVT_SS_nldm_211120) {
  capacitive_load_unit (1,ff);
  time_unit : "1ps";
  cell (BUFx4_ASAP7_75t_R) {
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_template_7x7_x1) {
          index_1 ("5");
          index_2 ("2.88, 5.76");
          values ( \
            "33.5128, 39.4729" \
          );
        }
        cell_fall (delay_template_7x7_x1) {
          index_1 ("5");
          index_2 ("2.88, 5.76");
          values ( \
            "39.754, 45.3062" \
          );
        }
      }
    }
  }
}
