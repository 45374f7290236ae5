library (violet_host_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_map("VDD", 0.63);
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
 values("80,82");
        }
        fall_constraint(template_1) {
 values("80,82");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("1035.2");
        }
        fall_constraint(scalar) {
          values("1035.2");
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
 values("400,410");
        }
        cell_fall(template_1) {
 values("395,405");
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
 values("90,92");
        }
        fall_constraint(template_1) {
 values("90,92");
        }
      }
      timing() {
        related_pin : "regclk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("605.2");
        }
        fall_constraint(scalar) {
          values("605.2");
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
 values("50,52");
        }
        fall_constraint(template_1) {
 values("50,52");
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
 values("60,62");
        }
        fall_constraint(template_1) {
 values("60,62");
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
 values("60,62");
        }
        fall_constraint(template_1) {
 values("60,62");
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
 values("60,62");
        }
        fall_constraint(template_1) {
 values("60,62");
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
 values("70,72");
        }
        fall_constraint(template_1) {
 values("70,72");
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
 values("70,72");
        }
        fall_constraint(template_1) {
 values("70,72");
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
 values("200,210");
        }
        cell_fall(template_1) {
 values("195,205");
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
 values("200,210");
        }
        cell_fall(template_1) {
 values("195,205");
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
 values("307,317");
        }
        cell_fall(template_1) {
 values("302,312");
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
 values("306,316");
        }
        cell_fall(template_1) {
 values("301,311");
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
 values("305,315");
        }
        cell_fall(template_1) {
 values("300,310");
        }
      }
    }
    }
  }
}
