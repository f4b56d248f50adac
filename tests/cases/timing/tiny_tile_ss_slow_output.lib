library (tiny_tile_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, fF);
  voltage_unit : "1V";
  nom_voltage : 0.63;
  lu_table_template (check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0, 100");
    index_2 ("0, 100");
  }
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 100");
    index_2 ("0, 10");
  }
  cell (tiny_tile) {
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    bus (chain_in) {
    pin (chain_in[0]) {
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (check_2x2) {
          values ( \
            "8.3, 8.3", \
            "8.3, 8.3" \
          );
        }
        fall_constraint (check_2x2) {
          values ( \
            "-6.0, -6.0", \
            "-6.0, -6.0" \
          );
        }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (check_2x2) {
          values ( \
            "15.2, 15.2", \
            "15.2, 15.2" \
          );
        }
        fall_constraint (check_2x2) {
          values ( \
            "39.3, 39.3", \
            "39.3, 39.3" \
          );
        }
      }
    }
    pin (chain_in[1]) {
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (check_2x2) {
          values ( \
            "-7.9, -7.9", \
            "-7.9, -7.9" \
          );
        }
        fall_constraint (check_2x2) {
          values ( \
            "-22.6, -22.6", \
            "-22.6, -22.6" \
          );
        }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (check_2x2) {
          values ( \
            "29.5, 29.5", \
            "29.5, 29.5" \
          );
        }
        fall_constraint (check_2x2) {
          values ( \
            "53.9, 53.9", \
            "53.9, 53.9" \
          );
        }
      }
    }
    }
    bus (chain_out) {
    pin (chain_out[0]) {
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (delay_2x2) {
          values ( \
            "200.8, 210.8", \
            "200.8, 210.8" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "174.7, 184.7", \
            "174.7, 184.7" \
          );
        }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (delay_2x2) {
          values ( \
            "164.0, 174.0", \
            "164.0, 174.0" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "167.6, 177.6", \
            "167.6, 177.6" \
          );
        }
      }
    }
    pin (chain_out[1]) {
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (delay_2x2) {
          values ( \
            "170.8, 180.8", \
            "170.8, 180.8" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "174.7, 184.7", \
            "174.7, 184.7" \
          );
        }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (delay_2x2) {
          values ( \
            "164.0, 174.0", \
            "164.0, 174.0" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "167.6, 177.6", \
            "167.6, 177.6" \
          );
        }
      }
    }
    }
  }
}
