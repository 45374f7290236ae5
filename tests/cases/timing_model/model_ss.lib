library (violet_host_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1,10");
  }
  cell ("violet_host") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin("db_ready") {
      direction : output;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("400,410");
        }
        cell_fall(template_1) {
 values("395,405");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 1.0;
    }
    bus("reg_addr") {
      bus_type : reg_addr;
      direction : input;
    pin("reg_addr[0]") {
      direction : input;
      capacitance : 0.8;
    }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.3;
    }
    }
  }
}
