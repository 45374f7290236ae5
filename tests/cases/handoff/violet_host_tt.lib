library (violet_host_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_map("VDD", 0.70);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1,10");
  }
  type ("db_chid") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  type ("ft_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("ft_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("hub_req_addr") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 7;
    bit_to : 5;
  }
  cell ("violet_host") {
    area : 77.76;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("64,65.6");
        }
        fall_constraint(template_1) {
 values("64,65.6");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("828.16");
        }
        fall_constraint(scalar) {
          values("828.16");
        }
      }
    }
    pin("db_ready") {
      direction : output;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("320,328");
        }
        cell_fall(template_1) {
 values("316,324");
        }
      }
    }
    pin("regclk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
      timing() {
        related_pin : "regclk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("72,73.6");
        }
        fall_constraint(template_1) {
 values("72,73.6");
        }
      }
      timing() {
        related_pin : "regclk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("484.16");
        }
        fall_constraint(scalar) {
          values("484.16");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("40,41.6");
        }
        fall_constraint(template_1) {
 values("40,41.6");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("8,9.6");
        }
        fall_constraint(template_1) {
 values("8,9.6");
        }
      }
    }
    bus("db_chid") {
      bus_type : db_chid;
      direction : input;
    pin("db_chid[2]") {
      direction : input;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("48,49.6");
        }
        fall_constraint(template_1) {
 values("48,49.6");
        }
      }
    }
    pin("db_chid[1]") {
      direction : input;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("48,49.6");
        }
        fall_constraint(template_1) {
 values("48,49.6");
        }
      }
    }
    pin("db_chid[0]") {
      direction : input;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("48,49.6");
        }
        fall_constraint(template_1) {
 values("48,49.6");
        }
      }
    }
    }
    bus("ft_in") {
      bus_type : ft_in;
      direction : input;
    pin("ft_in[1]") {
      direction : input;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("56,57.6");
        }
        fall_constraint(template_1) {
 values("56,57.6");
        }
      }
    }
    pin("ft_in[0]") {
      direction : input;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("56,57.6");
        }
        fall_constraint(template_1) {
 values("56,57.6");
        }
      }
    }
    }
    bus("ft_out") {
      bus_type : ft_out;
      direction : output;
    pin("ft_out[1]") {
      direction : output;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("160,168");
        }
        cell_fall(template_1) {
 values("156,164");
        }
      }
    }
    pin("ft_out[0]") {
      direction : output;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("160,168");
        }
        cell_fall(template_1) {
 values("156,164");
        }
      }
    }
    }
    bus("hub_req_addr") {
      bus_type : hub_req_addr;
      direction : output;
    pin("hub_req_addr[7]") {
      direction : output;
      capacitance : 1.2;
      timing() {
        related_pin : "regclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("245.6,253.6");
        }
        cell_fall(template_1) {
 values("241.6,249.6");
        }
      }
    }
    pin("hub_req_addr[6]") {
      direction : output;
      capacitance : 1.2;
      timing() {
        related_pin : "regclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("244.8,252.8");
        }
        cell_fall(template_1) {
 values("240.8,248.8");
        }
      }
    }
    pin("hub_req_addr[5]") {
      direction : output;
      capacitance : 1.2;
      timing() {
        related_pin : "regclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("244,252");
        }
        cell_fall(template_1) {
 values("240,248");
        }
      }
    }
    }
  }
}
