library(opc_top_ss) {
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
 values("500.00,504.10,515.30");
        }
        cell_fall(template_1) {
 values("521.40,526.00,539.30");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
 values("500.00,504.10,515.30");
        }
        cell_fall(template_1) {
 values("521.40,526.00,539.30");
        }
      }
    }
  }
}
