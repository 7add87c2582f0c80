library (acs_port_slow) {
  time_unit : "1ps";
  cell (acs_port) {
    area : 37798.0;
    pin (clk) {
      direction : input;
      clock : true;
    }
  }
  cell (fakeregfile_128x64) {
    area : 280.9;
  }
}
