library (ptpm_slow) {
  lu_table_template(template_15) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.81");
  }
  lu_table_template(template_17) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.83");
  }
  cell ("ptpm") {
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.8198;
      rise_capacitance : 0.819474;
      rise_capacitance_range (0.664483, 0.819474);
      fall_capacitance : 0.819850;
      fall_capacitance_range (0.654916, 0.819850);
      max_transition : 319.80984;
      timing() {
        related_pin : "clk_core";
        timing_type : min_pulse_width;
        rise_constraint(template_14) {
 values("98.33,98.52,98.7,98.59,97.87,95.44,90.31,79.23");
        }
        fall_constraint(template_14) {
 values("123.6,123.65,123.71,124.31,125.98,129.84,137.01,150.73");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("628.20239");
        }
        fall_constraint(scalar) {
          values("628.20239");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_15) {
 values("204.24,205.43,206.63,208.94,213.14,218.62,225.56,232.83");
        }
        cell_fall(template_15) {
 values("209.51,210.64,211.77,214.44,219.83,228.45,241.54,261.22");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_15) {
 values("329.26,330.46,331.66,333.97,338.16,343.64,350.6,357.83");
        }
        cell_fall(template_15) {
 values("334.69,335.82,336.96,339.62,345.01,353.64,366.74,386.38");
        }
      }
    }
    pin("clk_host") {
      direction : input;
      clock : true;
      capacitance : 0.8029;
      rise_capacitance : 0.802493;
      rise_capacitance_range (0.647502, 0.802493);
      fall_capacitance : 0.802869;
      fall_capacitance_range (0.637935, 0.802869);
      max_transition : 319.83035;
      timing() {
        related_pin : "clk_host";
        timing_type : min_pulse_width;
        rise_constraint(template_16) {
 values("74.62,74.81,74.99,74.87,74.1,71.54,66.43,55.45");
        }
        fall_constraint(template_16) {
 values("84.91,84.96,85.02,85.62,87.37,91.34,98.59,112.49");
        }
      }
      timing() {
        related_pin : "clk_host";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("906.59741");
        }
        fall_constraint(scalar) {
          values("906.59741");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_17) {
 values("138.05,139.25,140.44,142.76,146.97,152.47,159.45,166.94");
        }
        cell_fall(template_17) {
 values("145.98,147.11,148.24,150.92,156.4,165.2,178.37,198.3");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_17) {
 values("152.32,153.52,154.72,157.03,161.25,166.76,173.79,181.34");
        }
        cell_fall(template_17) {
 values("163.61,164.73,165.87,168.54,174.02,182.77,195.97,215.98");
        }
      }
    }
  }
}
