package rf_stim_pkg;

  string sample_file = "";
  int unsigned restart = 0;

endpackage
