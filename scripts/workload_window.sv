module workload_window;

    timeunit 1ps;
    timeprecision 1ps;

    // WINDOW
    int     window_frame = 2;
    int     window_row = -1;                     // -1 for every row of the frame
    longint window_first = -1;                   // given for the run that writes the activity
    longint window_stop = -1;
    longint window_pixels = -1;
    bit     surveyed = 1'b0;

    // EDGES AND PIXELS
    longint core_edge = 0;
    longint edge_time = 0;
    longint core_period = 0;                     // ticks between the last two rising edges
    longint pixels = 0;
    longint results = 0;
    longint result_edges [$];
    longint held = 0;                            // pixels of the window when the activity run ends
    int     frame = 0;
    int     row = -1;

    typedef struct {
        longint first;
        longint last;
        longint pixels;
        longint first_pixel;                     // number of its first pixel in the run
        longint first_time;
    } span_t;

    span_t  frame_span = '{-1, -1, 0, 0, 0};
    span_t  rows [$];
    longint frame_starts [$];

    initial begin
        void'($value$plusargs("window_frame=%d", window_frame));
        void'($value$plusargs("window_row=%d", window_row));
        void'($value$plusargs("window_first=%d", window_first));
        void'($value$plusargs("window_stop=%d", window_stop));
        void'($value$plusargs("window_pixels=%d", window_pixels));
        surveyed = window_stop >= 0;
    end

    // SURVEY
    function automatic string share(input real part, input real whole);
        return $sformatf("%0.4f", part / whole);
    endfunction

    function automatic void report_window();
        span_t  window;
        longint stop;
        longint cycles;
        longint line_cycles;
        longint next_frame;
        real    full_rate;

        if (surveyed || frame_span.first < 0)
            return;
        surveyed = 1'b1;
        if (window_row >= 0) begin
            if (window_row >= rows.size()) begin
                $error("frame %0d has %0d rows, no row %0d", window_frame, rows.size(), window_row);
                return;
            end
            window = rows[window_row];
        end else begin
            window = frame_span;
        end
        if (result_edges.size() < window.first_pixel + window.pixels) begin
            $error("the last pixel of the window has no result yet");
            return;
        end

        // One pixel every second cycle is the full rate.
        stop = result_edges[window.first_pixel + window.pixels - 1] + 1;
        cycles = stop - window.first;
        full_rate = 0.5;
        $display("WINDOW frame %0d %s: edges %0d to %0d, %0d cycles, %0d pixels",
                 window_frame, window_row >= 0 ? $sformatf("row %0d", window_row) : $sformatf("rows 0 to %0d", rows.size() - 1),
                 window.first, stop - 1, cycles, window.pixels);
        // The bounds lie a quarter period before the edges, clear of the testbench's drive
        // points at 0.2 of the period and of the falling edge.
        $display("WINDOW first %0d stop %0d pixels %0d from %0d to %0d ticks", window.first, stop, window.pixels,
                 window.first_time - core_period / 4, window.first_time + (stop - window.first) * core_period - core_period / 4);
        $display("DUTY window: %s pixels a cycle, %s of the full rate",
                 share(window.pixels, cycles), share(window.pixels, full_rate * cycles));

        // Each pixel owns two cycles, so a row lasts from its first pixel to one cycle after its last.
        for (int index = 0; index < rows.size(); index++) begin
            cycles = rows[index].last - rows[index].first + 2;
            line_cycles = index + 1 < rows.size() ? rows[index + 1].first - rows[index].first : 0;
            $display("DUTY row %0d: edges %0d to %0d, %0d pixels in %0d cycles, %s of the full rate%s", index, rows[index].first,
                     rows[index].last + 1, rows[index].pixels, cycles, share(rows[index].pixels, full_rate * cycles),
                     line_cycles > 0 ? $sformatf(", line period %0d cycles, %s pixels a cycle", line_cycles,
                                                 share(rows[index].pixels, line_cycles)) : "");
        end
        cycles = rows[rows.size() - 1].first - rows[0].first;
        $display("DUTY lines: %0d cycles a line on average, %s pixels a cycle, %s of the full rate",
                 cycles / (rows.size() - 1), share(frame_span.pixels - rows[rows.size() - 1].pixels, cycles),
                 share(frame_span.pixels - rows[rows.size() - 1].pixels, full_rate * cycles));
        cycles = result_edges[frame_span.first_pixel + frame_span.pixels - 1] + 1 - frame_span.first;
        $display("DUTY rows: %0d cycles from the first pixel of the frame to the result of its last, %s pixels a cycle, %s of the full rate",
                 cycles, share(frame_span.pixels, cycles), share(frame_span.pixels, full_rate * cycles));
        next_frame = frame_starts.size() > window_frame ? frame_starts[window_frame] : -1;
        if (next_frame > 0)
            $display("DUTY frame: %0d cycles from frame start to frame start, %s pixels a cycle, %s of the full rate",
                     next_frame - frame_span.first, share(frame_span.pixels, next_frame - frame_span.first),
                     share(frame_span.pixels, full_rate * (next_frame - frame_span.first)));
    endfunction

    // EVERY CORE EDGE
    always @(posedge road_refiner_tb.dut.core_clk) begin
        core_edge++;
        if (core_edge > 1)
            core_period = $time - edge_time;
        edge_time = $time;

        if (road_refiner_tb.dut.result_valid === 1'b1) begin
            results++;
            result_edges.push_back(core_edge);
        end

        if (road_refiner_tb.dut.census_valid === 1'b1) begin
            if (road_refiner_tb.dut.census_frame_start === 1'b1) begin
                frame++;
                row = 0;
                frame_starts.push_back(core_edge);
                if (frame == window_frame + 1)
                    report_window();
            end else if (road_refiner_tb.dut.census_line_start === 1'b1) begin
                row++;
            end
            if (frame == window_frame) begin
                if (row == 0 && frame_span.first < 0)
                    frame_span = '{core_edge, core_edge, 0, pixels, $time};
                frame_span.last = core_edge;
                frame_span.pixels++;
                if (row >= rows.size())
                    rows.push_back('{core_edge, core_edge, 0, pixels, $time});
                rows[row].last = core_edge;
                rows[row].pixels++;
            end
            pixels++;
        end

        // CHECKS OF THE ACTIVITY RUN
        if (core_edge == window_first && !(road_refiner_tb.dut.census_valid === 1'b1
            && (window_row >= 0 ? road_refiner_tb.dut.census_line_start : road_refiner_tb.dut.census_frame_start) === 1'b1))
            $error("no %s pixel at edge %0d, where the window starts", window_row >= 0 ? "line start" : "frame start", window_first);

        // The run ends a quarter period before the stop edge, where the window ends.
        if (window_stop >= 0 && core_edge == window_stop - 1) begin
            #(core_period * 3 / 4);
            held = window_row < 0 ? frame_span.pixels : window_row < rows.size() ? rows[window_row].pixels : 0;
            if (window_pixels >= 0 && held != window_pixels)
                $error("the window holds %0d pixels, not %0d", held, window_pixels);
            $display("WINDOW ends at %0d ticks, edge %0d, %0d pixels, %0d results so far", $time, core_edge, held, results);
            $finish;
        end
    end

    final
        report_window();

endmodule
