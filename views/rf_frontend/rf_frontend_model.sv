module rf_frontend (
  input  logic       ref_clk,
  input  logic       rf_in_p,
  input  logic       rf_in_n,
  input  logic [7:0] pll_cfg,
  input  logic       pll_en,
  output logic       pll_lock,
  output logic       core_clk,
  output logic       sample_clk,
  output logic [3:0] sample_i,
  output logic [3:0] sample_q
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 4.073;
  localparam realtime LOCK_TIME = 10000.0;
  localparam realtime SAMPLE_DELAY = 1.5;

  logic [7:0]  stimulus [$];
  string       loaded_file = "";
  int unsigned played_restart = 0;
  int unsigned position = 0;
  int unsigned generation = 0;
  realtime     change_time = 0.0;

  // the outputs leave x after a delta cycle so that asynchronous resets driven by the lock see a falling edge
  initial begin
    #0;
    pll_lock   = 1'b0;
    core_clk   = 1'b0;
    sample_clk = 1'b0;
    sample_i   = 4'd0;
    sample_q   = 4'd0;
  end

  // loss of lock
  always @(pll_en or pll_cfg) begin
    generation  = generation + 1;
    change_time = $realtime;
    pll_lock    = 1'b0;
    core_clk    = 1'b0;
    sample_clk  = 1'b0;
  end

  // lock and clocks
  initial begin : pll
    int unsigned running;
    int unsigned half;

    forever begin
      wait (pll_en === 1'b1);
      while (pll_en !== 1'b1 || $realtime < change_time + LOCK_TIME) begin
        if (pll_en !== 1'b1) begin
          wait (pll_en === 1'b1);
        end else begin
          #(change_time + LOCK_TIME - $realtime);
        end
      end

      // the sample clock rises on every third rising edge of the core clock, so it is core/3 exactly
      running = generation;
      half    = 0;
      while (running == generation) begin
        core_clk = !core_clk;
        if (half % 3 == 0) begin
          sample_clk = !sample_clk;
        end
        // lock rises half a cycle late, so that every reset synchronizer takes the first edge in reset
        if (half == 1) begin
          pll_lock = 1'b1;
        end
        half = (half + 1) % 6;
        #HALF_PERIOD;
      end
    end
  end

  // case file
  task automatic load_file();
    int          file;
    int          count;
    logic [7:0]  value;

    stimulus.delete();
    loaded_file = rf_stim_pkg::sample_file;
    if (loaded_file == "") begin
      return;
    end
    file = $fopen(loaded_file, "r");
    if (file == 0) begin
      $fatal(1, "rf_frontend: cannot open %s", loaded_file);
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%h\n", value);
      if (count == 1) begin
        stimulus.push_back(value);
      end else begin
        break;
      end
    end
    $fclose(file);
  endtask

  // samples
  always @(posedge sample_clk) begin
    logic [7:0] value;
    int unsigned running;

    running = generation;
    if (rf_stim_pkg::sample_file != loaded_file) begin
      load_file();
      position = 0;
    end
    if (rf_stim_pkg::restart != played_restart) begin
      played_restart = rf_stim_pkg::restart;
      position = 0;
    end
    value = 8'd0;
    if (stimulus.size() > 0) begin
      value = stimulus[position];
      position = (position + 1) % stimulus.size();
    end
    #SAMPLE_DELAY;
    if (running == generation) begin
      sample_i = value[7:4];
      sample_q = value[3:0];
    end
  end

endmodule
