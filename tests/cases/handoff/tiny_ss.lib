library (tiny_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("tiny") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pin("a") {
      direction : input;
      capacitance : 0.5;
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "a";
        cell_rise(scalar) {
          values("12.5");
        }
      }
    }
    bus("d") {
      bus_type : d;
      direction : input;
      pin("d[1]") {
        capacitance : 0.5;
      }
      pin("d[0]") {
        capacitance : 0.5;
      }
    }
  }
}
