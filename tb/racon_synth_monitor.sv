// ============================================================================
// racon_synth_monitor.sv
// Synthesizer port monitor and lock detect model
// ============================================================================

`timescale 1ns/1ps

module racon_synth_monitor (
  input  logic        synth_clk,
  input  logic [11:0] synth_word,
  input  logic        synth_load,
  input  logic        synth_key,
  input  logic        synth_tr,
  input  logic        synth_pa_en,
  output logic        synth_lock
);

  // ==========================================================================
  // Settings from the test
  // ==========================================================================

  localparam int LOCK_LOW    = 0;
  localparam int LOCK_HIGH   = 1;
  localparam int LOCK_FOLLOW = 2;

  localparam int MAX_EVENTS = 4096;

  // Set where declared, so a test may change them at time 0
  int  lock_mode         = LOCK_HIGH;
  real lock_delay_ns     = 500.0;
  real core_period_ns    = 7.1428;
  int  lock_blank_cycles = 32;
  bit  trace;

  // ==========================================================================
  // Recorded events
  // ==========================================================================

  int          load_count;
  realtime     load_time [MAX_EVENTS];
  logic [11:0] load_word [MAX_EVENTS];
  int          pa_rise_count;
  realtime     pa_rise_time [MAX_EVENTS];
  int          tr_rise_count;
  realtime     tr_rise_time [MAX_EVENTS];
  realtime     tr_fall_time [MAX_EVENTS];
  int          tr_fall_count;
  int          key_edge_count;
  realtime     key_edge_time [MAX_EVENTS];
  logic        key_edge_level [MAX_EVENTS];
  int          pa_fall_count;
  realtime     pa_fall_time [MAX_EVENTS];
  longint      cycle_count;
  longint      key_cycles;
  realtime     key_high_time;
  realtime     last_load_time;
  bit          any_load;

  logic [11:0] previous_word;
  logic        previous_load;
  logic        previous_key;
  logic        previous_tr;
  logic        previous_pa;

  initial begin
    synth_lock = (lock_mode == LOCK_HIGH);
    trace      = $test$plusargs("trace");
    clear();
  end

  function automatic void clear();
    load_count    = 0;
    pa_rise_count = 0;
    tr_rise_count = 0;
    tr_fall_count = 0;
    key_edge_count = 0;
    pa_fall_count = 0;
    cycle_count   = 0;
    key_cycles    = 0;
    key_high_time = -1.0;
    any_load      = 1'b0;
    previous_word = 12'd0;
    previous_load = 1'b0;
    previous_key  = 1'b0;
    previous_tr   = 1'b0;
    previous_pa   = 1'b0;
  endfunction

  // Nothing is judged before the first core reset, since the port starts
  // from an arbitrary state
  bit      armed = 1'b0;
  realtime last_edge_time = -1.0;

  // In a timed netlist (+timed) the reset reaches the port registers through
  // the pad and the reset tree, so a synth_clk edge already under way when
  // the pin falls still shows the old outputs. Edges in the first two core
  // cycles of a reset are not judged there, as the chip bench's reset watch
  // does not judge them either.
  bit      timed = 1'b0;
  realtime reset_time = -1.0e9;

  initial timed = $test$plusargs("timed");

  function automatic bit reset_settling();
    return timed && ($realtime - reset_time) < 2.0 * core_period_ns;
  endfunction

  // The port registers return to 0 in a core reset
  function automatic void port_reset();
    armed          = 1'b1;
    reset_time     = $realtime;
    last_edge_time = -1.0;
    previous_word  = 12'd0;
    previous_load  = 1'b0;
    previous_key   = 1'b0;
    previous_tr    = 1'b0;
    previous_pa    = 1'b0;
  endfunction

  bit failed = 1'b0;

  function automatic void fail(string text);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL synth port: %s at %.1f ns", text, $realtime);
    $finish;
  endfunction

  // ==========================================================================
  // Port checks, on synth_clk rising edges only
  // ==========================================================================

  // The outputs are taken as they stood just before the edge, as the
  // synthesizer samples them. In a zero-delay netlist the output registers
  // switch in the same time step as synth_clk at the pin, and the order of
  // evaluation would otherwise decide which value the checks see.
  clocking port @(posedge synth_clk);
    input synth_word, synth_load, synth_key, synth_tr, synth_pa_en;
  endclocking

  always @(port) begin
    if (armed && !reset_settling()) begin
      cycle_count++;

      // synth_clk is core_clk divided by two; a held core clock only lengthens it
      if (last_edge_time >= 0.0 && $realtime - last_edge_time < 2.0 * core_period_ns - 0.01)
        fail($sformatf("synth_clk period %.3f ns, core_clk period %.4f ns", $realtime - last_edge_time,
                       core_period_ns));
      last_edge_time = $realtime;

      if ($isunknown({port.synth_word, port.synth_load, port.synth_key, port.synth_tr, port.synth_pa_en}))
        fail("unknown value on an output");

      if (port.synth_load && previous_load)
        fail("synth_load high for two synth_clk cycles");
      if (!port.synth_load && port.synth_word !== previous_word)
        fail($sformatf("synth_word changed from %03h to %03h without a load", previous_word,
                       port.synth_word));
      if (port.synth_load && port.synth_pa_en)
        fail("load while the amplifier is enabled");
      if (port.synth_pa_en && !port.synth_tr)
        fail("synth_pa_en high with synth_tr low");
      if (port.synth_key && !port.synth_pa_en)
        fail("synth_key high with synth_pa_en low");

      if (port.synth_load) begin
        if (load_count < MAX_EVENTS) begin
          load_time[load_count] = $realtime;
          load_word[load_count] = port.synth_word;
        end
        load_count++;
        last_load_time = $realtime;
        any_load       = 1'b1;
      end

      if (port.synth_pa_en && !previous_pa) begin
        if (any_load && ($realtime - last_load_time) < (lock_blank_cycles - 2) * core_period_ns)
          fail($sformatf("amplifier enabled %.1f ns after a load, inside the %0d-cycle lock blank",
                         $realtime - last_load_time, lock_blank_cycles));
        if (pa_rise_count < MAX_EVENTS)
          pa_rise_time[pa_rise_count] = $realtime;
        pa_rise_count++;
      end

      if (port.synth_tr && !previous_tr) begin
        if (tr_rise_count < MAX_EVENTS)
          tr_rise_time[tr_rise_count] = $realtime;
        tr_rise_count++;
      end
      if (!port.synth_tr && previous_tr) begin
        if (tr_fall_count < MAX_EVENTS)
          tr_fall_time[tr_fall_count] = $realtime;
        tr_fall_count++;
      end

      if (port.synth_key) begin
        key_cycles++;
        key_high_time = $realtime;
      end
      if (port.synth_key !== previous_key) begin
        if (key_edge_count < MAX_EVENTS) begin
          key_edge_time[key_edge_count]  = $realtime;
          key_edge_level[key_edge_count] = port.synth_key;
        end
        key_edge_count++;
      end
      if (!port.synth_pa_en && previous_pa) begin
        if (pa_fall_count < MAX_EVENTS)
          pa_fall_time[pa_fall_count] = $realtime;
        pa_fall_count++;
      end

      if (trace && (port.synth_load || port.synth_key !== previous_key
                    || port.synth_tr !== previous_tr || port.synth_pa_en !== previous_pa))
        $display("TRACE %12.1f ns synth load %b word %03h key %b tr %b pa_en %b lock %b", $realtime,
                 port.synth_load, port.synth_word, port.synth_key, port.synth_tr, port.synth_pa_en,
                 synth_lock);

      previous_word = port.synth_word;
      previous_load = port.synth_load;
      previous_key  = port.synth_key;
      previous_tr   = port.synth_tr;
      previous_pa   = port.synth_pa_en;
    end
  end

  // ==========================================================================
  // Lock detect model
  // ==========================================================================

  // In follow mode lock drops at each load and returns after lock_delay_ns
  int lock_generation;

  initial lock_generation = 0;

  always @(port) begin
    if (lock_mode == LOCK_FOLLOW && port.synth_load) begin
      lock_generation++;
      synth_lock = 1'b0;
      fork
        automatic int generation = lock_generation;
        begin
          #(lock_delay_ns);
          if (generation == lock_generation && lock_mode == LOCK_FOLLOW)
            synth_lock = 1'b1;
        end
      join_none
    end
  end

  function automatic void set_lock_mode(input int mode);
    lock_mode = mode;
    lock_generation++;
    if (mode == LOCK_LOW)
      synth_lock = 1'b0;
    else if (mode == LOCK_HIGH)
      synth_lock = 1'b1;
  endfunction

endmodule
