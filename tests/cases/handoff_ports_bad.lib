/* A view of handoff_ports short of result[1] and valid, with a spare pin
   and ready turned into an output */
library (handoff_ports_bad) {
  time_unit : "1ps";
  capacitive_load_unit (1, fF);
  type ("mode") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("result") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("handoff_ports") {
    pin ("clk") {
      direction : input;
      clock : true;
    }
    bus ("mode") {
      bus_type : mode;
      direction : input;
    }
    bus ("result") {
      bus_type : result;
      direction : output;
      pin ("result[0]") {
        direction : output;
      }
    }
    pin ("ready") {
      direction : output;
    }
    pin ("spare") {
      direction : input;
    }
  }
}
