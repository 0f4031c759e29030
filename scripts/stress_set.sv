module stress_set_tb;

    timeunit 1ns;
    timeprecision 1ps;

    parameter int RANDOM_LOADS = 24;              // +random_loads=N overrides

    // Memory BIST ends at a fixed time, so that the window's start is known before the
    // run. The BIST of r37 raises mbist_done at about 76 us.
    localparam realtime CORE_PERIOD  = 7.352ns;
    localparam realtime RING_PERIOD  = 40ns;
    localparam realtime RING_PHASE   = 11.13ns;
    localparam int      RESET_CYCLES = 8;
    localparam int      IDLE_CYCLES  = 50;
    localparam realtime BIST_END     = 80us;
    localparam realtime CLOCKS_STOP  = 100ns;     // longer than a ring_clk cycle

    localparam realtime SHIFT_PERIOD = 40ns;
    localparam realtime GROUP_STEP   = 10ns;      // rising edges at 0, 10, 20 and 30 ns
    localparam realtime CLOCK_HIGH   = 20ns;
    localparam realtime STROBE       = 5ns;       // scan_in changes this long after its group's edge
    localparam realtime SETTLE       = 15ns;      // all clocks low this long around a change of scan_en
    localparam realtime RESET_LENGTH = 40ns;
    localparam realtime FIRST_EDGE   = BIST_END + CLOCKS_STOP + 3 * SETTLE + RESET_LENGTH;
    localparam realtime SHIFT_END    = CLOCK_HIGH - GROUP_STEP + SETTLE;   // from the end of the last shift cycle
    localparam realtime HELD         = 200ns;     // each held state of the set
    localparam realtime QUIESCENT    = 400ns;     // the quiescent window
    localparam int      GROUPS       = 4;
    localparam int      CHAINS       = 16;

    // Flops that the quiescent loads set to a given value, from the chain description
    `include "stress_chains.svh"

    // STRESS SET
    // Six fixed loads and then pseudo-random ones, each shifted into every chain and
    // captured once. A pattern's first bit is the first one shifted in.
    localparam int          FIXED_LOADS = 6;
    localparam logic [31:0] LFSR_MASK   = 32'h8020_0003;   // x^32 + x^22 + x^2 + x + 1, Galois form
    localparam logic [31:0] SEED_STEP   = 32'h9E37_79B9;   // chain c starts at (c + 1) times this

    function automatic logic fixed_bit(input int load, input int shift);
        case (load)
            0: return 1'b0;                                  // 0000
            1: return 1'b1;                                  // 1111
            2: return logic'(shift % 2);                     // 0101
            3: return logic'(1 - shift % 2);                 // 1010
            4: return logic'((shift / 2) % 2);               // 0011
            default: return logic'(1 - (shift / 2) % 2);     // 1100
        endcase
    endfunction

    logic [31:0] lfsr [CHAINS];

    function automatic logic random_bit(input int chain);
        logic out;
        out = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? LFSR_MASK : 32'd0);
        return out;
    endfunction

    // DESIGN
    // Every input is at a defined level from time 0.
    logic        core_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic        mbist_en = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [3:0]  scan_clk = '0;
    logic [15:0] scan_in = '0;
    logic        functional = 1'b0;       // level of every functional input
    logic [15:0] scan_out;
    logic        result_valid;
    logic [31:0] result_data;
    logic        map_tvalid;
    logic [63:0] map_tdata;
    logic        map_tlast;
    logic        map_tuser;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic        mbist_done;
    logic        mbist_fail;

    road_refiner dut (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_rst_n),
        .census_valid       (functional),
        .census_line_start  (functional),
        .census_frame_start (functional),
        .census_left        ({32{functional}}),
        .census_right       ({32{functional}}),
        .result_valid       (result_valid),
        .result_data        (result_data),
        .map_tvalid         (map_tvalid),
        .map_tready         (functional),
        .map_tdata          (map_tdata),
        .map_tlast          (map_tlast),
        .map_tuser          (map_tuser),
        .ring_in_valid      (functional),
        .ring_in_data       ({16{functional}}),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .mbist_en           (mbist_en),
        .mbist_done         (mbist_done),
        .mbist_fail         (mbist_fail),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_clk0          (scan_clk[0]),
        .scan_clk1          (scan_clk[1]),
        .scan_clk2          (scan_clk[2]),
        .scan_clk3          (scan_clk[3]),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // FUNCTIONAL CLOCKS
    // Both run until memory BIST ends and then stop low.
    bit functional_clocks = 1'b1;

    initial begin
        while (functional_clocks) begin
            #(CORE_PERIOD / 2) core_clk = 1'b1;
            #(CORE_PERIOD / 2) core_clk = 1'b0;
        end
    end

    initial begin
        #(RING_PHASE);
        while (functional_clocks) begin
            ring_clk = 1'b1;
            #(RING_PERIOD / 2) ring_clk = 1'b0;
            #(RING_PERIOD / 2);
        end
    end

    // MEMORY BIST
    // At the nominal supply and in functional mode, as the BIST check runs it. Its last
    // reads leave every SRAM's read data at a known level, which test mode keeps. A
    // failed BIST is reported and the run goes on, so that a faulty netlist still
    // reaches its quiescent state.
    int bist_cycles;

    task automatic memory_bist();
        #1ns;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD / 4) ring_rst_n = 1'b1;
        @(posedge core_clk);
        #(CORE_PERIOD / 4) core_rst_n = 1'b1;
        repeat (IDLE_CYCLES) @(posedge core_clk);

        #(CORE_PERIOD / 3) mbist_en = 1'b1;
        bist_cycles = 0;
        while (mbist_done !== 1'b1 && $realtime < BIST_END - CORE_PERIOD) begin
            @(posedge core_clk);
            bist_cycles++;
        end
        #(BIST_END - $realtime);
        functional_clocks = 1'b0;
        #(CLOCKS_STOP);
        if (mbist_done === 1'b1 && mbist_fail === 1'b0)
            $display("BIST PASS: mbist_done %0d core cycles after mbist_en, mbist_fail 0", bist_cycles);
        else
            $display("BIST FAIL: mbist_done %b and mbist_fail %b at %0d ticks, %0d core cycles after mbist_en",
                     mbist_done, mbist_fail, ticks(), bist_cycles);
    endtask

    // TEST MODE ENTRY
    // mbist_en falls with the clocks stopped, and the reset pulse returns the BIST
    // controller to idle.
    task automatic enter_test_mode();
        mbist_en = 1'b0;
        test_mode = 1'b1;
        #(SETTLE);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #(SETTLE);
        scan_en = 1'b1;
    endtask

    // HELD STATES
    // With STRESS_PROBES defined, every net of the netlist is written at the start and
    // the end of each held state (+held_values=FILE), and each state is listed with its
    // inputs (+held_states=FILE).
`ifdef STRESS_PROBES
    `include "stress_probes.svh"
`endif

    int state_file = 0;
    int value_file = 0;
    int held_states = 0;

    task automatic write_values(input string moment);
`ifdef STRESS_PROBES
        if (value_file != 0) begin
            $fwrite(value_file, "%0d %s ", held_states, moment);
            write_probes(value_file);
        end
`endif
    endtask

    task automatic hold(input int load, input string kind);
        longint from;
        from = ticks();
        write_values("start");
        #(HELD);
        write_values("end");
        if (state_file != 0)
            $fdisplay(state_file, "%0d,%0d,%s,%0d,%0d,%b,%b,%b,%b,%b", held_states, load, kind, from, ticks(),
                      scan_en, scan_clk, core_rst_n, ring_rst_n, functional);
        held_states++;
    endtask

    // SHIFT AND CAPTURE
    int shifts;
    int random_loads = RANDOM_LOADS;
    int unknown_outputs = 0;
    int quiescent = -1;                   // +quiescent=0 or 1, the value of every chain
    bit set_flops = 1'b1;                 // +load_every_flop clears it

    function automatic logic load_bit(input int load, input int chain, input int shift);
        if (quiescent >= 0) begin
            for (int flop = 0; flop < SET_FLOPS; flop++)
                if (set_flops && SET_CHAIN[flop] == chain && SET_POSITION[flop] == shifts - shift)
                    return SET_VALUE[flop];
            return logic'(quiescent);
        end
        return load < FIXED_LOADS ? fixed_bit(load, shift) : random_bit(chain);
    endfunction

    // The load's first bit must be on scan_in before the call. Each group's inputs take
    // their next bit a strobe after that group's edge. With park set, every clock stays
    // high after its last rising edge.
    task automatic shift_load(input int load, input bit check_outputs, input bit park);
        for (int shift = 0; shift < shifts; shift++) begin
            for (int group = 0; group < GROUPS; group++) begin
                scan_clk[group] = 1'b1;
                if (!park || shift + 1 < shifts)
                    scan_clk[group] <= #(CLOCK_HIGH) 1'b0;
                #(STROBE);
                for (int chain = group * CHAINS / GROUPS; chain < (group + 1) * CHAINS / GROUPS; chain++) begin
                    if (check_outputs && $isunknown(scan_out[chain]))
                        unknown_outputs++;
                    if (shift + 1 < shifts)
                        scan_in[chain] = load_bit(load, chain, shift + 1);
                end
                #(GROUP_STEP - STROBE);
            end
        end
        #(park ? SETTLE : SHIFT_END);
    endtask

    task automatic capture();
        scan_en = 1'b0;
        #(SETTLE);
        scan_clk[0] = 1'b1;
        #(CLOCK_HIGH);
        scan_clk[0] = 1'b0;
        #(SETTLE);
    endtask

    task automatic first_bits(input int load);
        for (int chain = 0; chain < CHAINS; chain++)
            scan_in[chain] = load_bit(load, chain, 0);
    endtask

    // SEQUENCE
    // A run's activity window is the stress set, from its first shift edge to the end of
    // the reset state, or the quiescent hold. +plan prints where the window starts and
    // ends the run at time 0, so that the simulator's activity can be told to start
    // there. A run stops when its window does not start at the planned tick or at
    // +window_from.
    //
    // Each load is held after its last shift edge with the scan clocks parked high and
    // after its capture with every clock low. The reset state comes after the last load.
    initial begin
        longint window_from;
        longint planned;
        string  path;
        int     loads;

        if (!$value$plusargs("shifts=%d", shifts) || shifts < 1)
            $fatal(1, "give the longest chain as +shifts=N");
        void'($value$plusargs("random_loads=%d", random_loads));
        void'($value$plusargs("quiescent=%d", quiescent));
        if (quiescent > 1)
            $fatal(1, "+quiescent takes 0 or 1");
        set_flops = !$test$plusargs("load_every_flop");
        if (!$value$plusargs("window_from=%d", window_from))
            window_from = -1;
        loads = FIXED_LOADS + random_loads;
        for (int chain = 0; chain < CHAINS; chain++)
            lfsr[chain] = SEED_STEP * (chain + 1);

        planned = longint'((quiescent >= 0 ? FIRST_EDGE + shifts * SHIFT_PERIOD + SHIFT_END : FIRST_EDGE) / 1ps);
        if ($test$plusargs("plan")) begin
            $display("WINDOW from %0d ticks", planned);
            $finish;
        end
        if ($value$plusargs("held_states=%s", path)) begin
            state_file = $fopen(path, "w");
            if (state_file == 0)
                $fatal(1, "cannot write %s", path);
            $fdisplay(state_file, "# written by scripts/stress_set.sv");
            $fdisplay(state_file, "state,load,kind,from_ticks,to_ticks,scan_en,scan_clk,core_rst_n,ring_rst_n,functional_inputs");
        end
        if ($value$plusargs("held_values=%s", path)) begin
`ifdef STRESS_PROBES
            value_file = $fopen(path, "w");
            if (value_file == 0)
                $fatal(1, "cannot write %s", path);
            $fdisplay(value_file, "# written by scripts/stress_set.sv, every net in the order of its probes");
`else
            $fatal(1, "+held_values needs the probes of STRESS_PROBES");
`endif
        end

        memory_bist();
        enter_test_mode();
        first_bits(0);
        #(FIRST_EDGE - $realtime);

        // Quiescent state: one load, every clock stopped low, scan_en high
        if (quiescent >= 0) begin
            shift_load(0, 1'b0, 1'b0);
            check_window(planned, window_from);
            #(QUIESCENT);
            $display("QUIESCENT held from %0d to %0d ticks, chains loaded with %0d, %0d flops set apart",
                     planned, ticks(), quiescent, set_flops ? SET_FLOPS : 0);
            $finish;
        end

        // Stress set
        check_window(planned, window_from);
        for (int load = 0; load < loads; load++) begin
            shift_load(load, load > 0, 1'b1);    // the first load shifts out flops that have no reset
            hold(load, "shift");
            scan_clk = '0;
            #(SETTLE);
            capture();
            hold(load, "capture");
            if (load + 1 < loads) begin
                scan_en = 1'b1;
                functional = ~functional;
                first_bits(load + 1);
                #(SETTLE);
            end
        end

        // Reset state: both resets asserted after the last capture, every clock low
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(SETTLE);
        hold(-1, "reset");
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #(SETTLE);
        if (state_file != 0)
            $fclose(state_file);
        if (value_file != 0)
            $fclose(value_file);
        $display("STRESS SET: %0d loads (%0d fixed, %0d random) of %0d shifts, %0d held states, %0d unknown scan_out samples, ends at %0d ticks",
                 loads, FIXED_LOADS, random_loads, shifts, held_states, unknown_outputs, ticks());
        $display("STRESS SET DONE");
        $finish;
    end

    function automatic longint ticks();
        return longint'($realtime / 1ps);
    endfunction

    function automatic void check_window(input longint planned, input longint given);
        if (ticks() != planned)
            $fatal(1, "the window starts at %0d ticks, planned at %0d", ticks(), planned);
        if (given >= 0 && given != planned)
            $fatal(1, "the activity starts at %0d ticks, the window at %0d", given, planned);
    endfunction

endmodule
