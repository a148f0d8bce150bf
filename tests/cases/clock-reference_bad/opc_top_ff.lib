library(opc_top_ff) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,20,80");
  }
  cell(opc_top) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
 values("301.20,305.30,316.50");
        }
        cell_fall(template_1) {
 values("309.80,314.40,327.70");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
 values("301.20,305.30,316.50");
        }
        cell_fall(template_1) {
 values("309.80,314.40,327.70");
        }
      }
    }
  }
}
