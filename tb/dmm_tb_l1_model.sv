// =============================================================================
// dmm_tb_l1_model.sv     In-order L1 with latency and gaps
// =============================================================================

`timescale 1ns/1ps

module dmm_tb_l1_model (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         request_valid,
    output logic         request_ready,
    input  logic [63:0]  request_data,
    output logic         response_valid,
    input  logic         response_ready,
    output logic [255:0] response_data,
    input  int           latency_min,
    input  int           latency_max,
    input  int           ready_percent,
    input  int           gap_percent,
    input  logic [3:0]   generation,
    input  int           stray_wanted,
    input  logic         duplicate_check
);

    localparam int IMAGE_LINES = 1024;
    localparam int QUEUE_DEPTH = 16;
    localparam int LOG_DEPTH   = 4096;
    localparam int OUTSTANDING = 8;

    // Image entry: generation, line address, 64 bytes
    logic [559:0] image [IMAGE_LINES];
    int           image_lines;

    // Request queue, oldest at read_pointer
    logic [1023:0] queue_data [QUEUE_DEPTH];
    logic [42:0]   queue_block [QUEUE_DEPTH];
    logic [2:0]    queue_beats [QUEUE_DEPTH];
    int            queue_due [QUEUE_DEPTH];
    int            read_pointer;
    int            write_pointer;
    int            queue_count;

    // Request log for the testbench
    logic [41:0] log_address [LOG_DEPTH];
    logic        log_size [LOG_DEPTH];
    int          request_count;
    int          beat_count;
    int          error_count;
    int          stray_sent;

    int          cycle;
    int          beat;
    int          gap;
    logic        stray_active;
    logic        ready_draw;
    logic        valid_register;
    logic [255:0] data_register;

    assign request_ready  = ready_draw && reset_n;
    assign response_valid = valid_register && reset_n;
    assign response_data  = data_register;

    initial begin
        string vectors;
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "tests/cases";

        for (int line = 0; line < IMAGE_LINES; line++)
            image[line] = '0;
        $readmemh({vectors, "/l1_image.hex"}, image);
        image_lines = 0;
        for (int line = 0; line < IMAGE_LINES; line++)
            if (image[line][559:556] != 4'd0)
                image_lines++;
        read_pointer = 0;
        write_pointer = 0;
        queue_count = 0;
        request_count = 0;
        beat_count = 0;
        error_count = 0;
        stray_sent = 0;
        cycle = 0;
        beat = 0;
        gap = 0;
        stray_active = 1'b0;
        ready_draw = 1'b0;
        valid_register = 1'b0;
        data_register = '0;
    end

    function automatic void report_error(input string message);
        error_count++;
        if (error_count <= 20)
            $display("ERROR %t L1: %s", $realtime, message);
    endfunction

    // One 64-byte line at the current generation
    function automatic logic [511:0] line_data(input logic [43:0] line, output bit found);
        found = 1'b0;
        line_data = '0;
        for (int entry = 0; entry < IMAGE_LINES; entry++)
            if (image[entry][555:512] == line &&
                (image[entry][559:556] == 4'd1 || image[entry][559:556] == generation)) begin
                found = 1'b1;
                line_data = image[entry][511:0];
            end
    endfunction

    function automatic int draw_latency();
        if (latency_max <= latency_min)
            return latency_min;
        return latency_min + int'($urandom_range(latency_max - latency_min));
    endfunction

    // Next beat of the oldest request, when it is due
    function automatic bit beat_available();
        return queue_count > 0 && cycle >= queue_due[read_pointer];
    endfunction

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!reset_n) begin
            read_pointer = 0;
            write_pointer = 0;
            queue_count = 0;
            beat = 0;
            gap = 0;
            stray_active = 1'b0;
            ready_draw <= 1'b0;
            valid_register <= 1'b0;
        end
        else begin
            bit present;
            present = valid_register;

            // Request accepted
            if (request_valid && request_ready) begin
                bit found_low;
                bit found_high;
                logic [511:0] low;
                logic [511:0] high;
                logic [43:0] line;
                line = {2'b00, request_data[41:0]};
                if (request_data[63:43] != '0)
                    report_error($sformatf("request %h has bits 63:43 set", request_data));
                low = line_data(line, found_low);
                high = '0;
                found_high = 1'b1;
                if (request_data[42])
                    high = line_data(line + 44'd1, found_high);
                if (!found_low || !found_high)
                    report_error($sformatf("request for block %h size %0d outside the image", request_data[41:0], request_data[42]));
                if (request_data[42] && request_data[0])
                    report_error($sformatf("128-byte request at odd block address %h", request_data[41:0]));
                for (int entry = 0; entry < queue_count; entry++)
                    if (duplicate_check && queue_block[(read_pointer + entry) % QUEUE_DEPTH] == request_data[42:0])
                        report_error($sformatf("second request for block %h size %0d while it is being filled",
                                               request_data[41:0], request_data[42]));
                if (queue_count >= QUEUE_DEPTH)
                    report_error("request queue overflow");
                else begin
                    queue_data[write_pointer] = {high, low};
                    queue_block[write_pointer] = request_data[42:0];
                    queue_beats[write_pointer] = request_data[42] ? 3'd4 : 3'd2;
                    queue_due[write_pointer] = cycle + draw_latency();
                    write_pointer = (write_pointer + 1) % QUEUE_DEPTH;
                    queue_count++;
                end
                log_address[request_count % LOG_DEPTH] = request_data[41:0];
                log_size[request_count % LOG_DEPTH] = request_data[42];
                request_count++;
                if (queue_count > OUTSTANDING)
                    report_error($sformatf("%0d requests outstanding, more than %0d", queue_count, OUTSTANDING));
            end

            // Beat taken
            if (response_valid && response_ready) begin
                present = 1'b0;
                gap = ($urandom_range(99) < gap_percent) ? int'($urandom_range(1, 4)) : 0;
                if (stray_active) begin
                    stray_active = 1'b0;
                    stray_sent++;
                end
                else begin
                    beat_count++;
                    beat++;
                    if (beat == int'(queue_beats[read_pointer])) begin
                        beat = 0;
                        read_pointer = (read_pointer + 1) % QUEUE_DEPTH;
                        queue_count--;
                    end
                end
            end

            // Next beat or stray beat
            if (!present) begin
                if (gap > 0)
                    gap--;
                else if (stray_sent < stray_wanted && queue_count == 0 && !stray_active) begin
                    stray_active = 1'b1;
                    present = 1'b1;
                    data_register <= {8{32'h5A5A_0F0F}};
                end
                else if (beat_available()) begin
                    present = 1'b1;
                    data_register <= queue_data[read_pointer][256 * beat +: 256];
                end
            end
            valid_register <= present;
            ready_draw <= ($urandom_range(99) < ready_percent);
        end
    end

endmodule
