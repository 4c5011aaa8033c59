// =============================================================================
// cranefly_fec_reset_tb.sv : top-level outputs after resets from unknown state
// =============================================================================

`timescale 1ns/1ps

module cranefly_fec_reset_tb;

    localparam int MAX_ERRORS    = 10;
    localparam int FRAME_BEATS   = 384;
    localparam int OUTPUT_BEATS  = 96;
    localparam int FRAME_TIMEOUT = 4000;

    localparam logic [7:0] CONTROL     = 8'h00;
    localparam logic [7:0] STATUS      = 8'h04;
    localparam logic [7:0] FRAME_COUNT = 8'h08;
    localparam logic [7:0] LLR_ERRORS  = 8'h10;
    localparam logic [7:0] ID          = 8'h14;
    localparam logic [7:0] UNMAPPED    = 8'h18;

    // -------------------------------------------------------------------------
    // Ports
    // -------------------------------------------------------------------------

    logic         clk  = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n;
    logic         hresetn;
    logic [31:0]  llr_data;
    logic         llr_valid;
    logic         llr_last;
    wire          llr_ready;
    wire  [31:0]  dec_data;
    wire          dec_valid;
    wire          dec_last;
    logic         dec_ready;
    logic [511:0] fbus_in_data;
    logic         fbus_in_valid;
    wire  [511:0] fbus_out_data;
    wire          fbus_out_valid;
    logic         hsel;
    logic [7:0]   haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [31:0]  hwdata;
    wire          hready;
    wire  [31:0]  hrdata;
    wire          hreadyout;
    wire          hresp;
    logic         scan_en;
    logic [71:0]  scan_in;
    wire  [71:0]  scan_out;

    cranefly_fec dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .llr_data       (llr_data),
        .llr_valid      (llr_valid),
        .llr_last       (llr_last),
        .llr_ready      (llr_ready),
        .dec_data       (dec_data),
        .dec_valid      (dec_valid),
        .dec_last       (dec_last),
        .dec_ready      (dec_ready),
        .fbus_in_data   (fbus_in_data),
        .fbus_in_valid  (fbus_in_valid),
        .fbus_out_data  (fbus_out_data),
        .fbus_out_valid (fbus_out_valid),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hready),
        .hrdata         (hrdata),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // The only slave on the bus drives its own hready
    assign hready = hreadyout;

    always #0.5 clk = ~clk;

    initial begin
        #0.3;
        forever #2.0 hclk = ~hclk;
    end

    // -------------------------------------------------------------------------
    // Monitors
    // -------------------------------------------------------------------------

    string scenario;
    logic  core_checking   = 1'b0;
    logic  fabric_checking = 1'b0;
    logic  framer_checking = 1'b0;
    logic  read_phase      = 1'b0;
    int    cycle           = 0;
    int    core_samples    = 0;
    int    fabric_samples  = 0;
    int    framer_beats    = 0;
    int    output_beats    = 0;
    int    reads           = 0;
    int    errors          = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic report(string signal, string problem);
        errors++;
        if (errors <= MAX_ERRORS) begin
            $display("FAIL %s: %s %s at %0.1f ns", scenario, signal, problem, $realtime);
        end
    endtask

    always @(negedge clk) begin
        if (core_checking) begin
            core_samples++;
            if ($isunknown(llr_ready)) report("llr_ready", "unknown");
            if ($isunknown(dec_valid)) report("dec_valid", "unknown");
            if ($isunknown(dec_last))  report("dec_last", "unknown");
            if (dec_valid === 1'b1) begin
                output_beats++;
                if ($isunknown(dec_data)) report("dec_data", "unknown while dec_valid is 1");
            end else begin
                if (dec_data !== 32'h0) report("dec_data", $sformatf("is %h while dec_valid is 0", dec_data));
                if (dec_last !== 1'b0)  report("dec_last", "is not 0 while dec_valid is 0");
            end
        end
        if (framer_checking) begin
            if ($isunknown(fbus_out_valid)) report("fbus_out_valid", "unknown");
            if (fbus_out_valid === 1'b1) begin
                framer_beats++;
                if ($isunknown(fbus_out_data)) report("fbus_out_data", "unknown while fbus_out_valid is 1");
            end
        end
    end

    // hrdata is defined in every cycle: the register in a read data phase, 0 elsewhere
    always @(negedge hclk) begin
        if (fabric_checking) begin
            fabric_samples++;
            if ($isunknown(hreadyout)) report("hreadyout", "unknown");
            if ($isunknown(hresp))     report("hresp", "unknown");
            if (read_phase) begin
                if ($isunknown(hrdata)) report("hrdata", "unknown in a read data phase");
            end else if (hrdata !== 32'h0) begin
                report("hrdata", $sformatf("is %h outside a read data phase", hrdata));
            end
        end
    end

    // -------------------------------------------------------------------------
    // Resets at their minimum lengths (Cranefly-FEC Interface, section 2)
    // -------------------------------------------------------------------------

    task automatic next_cycle();
        @(posedge clk);
        #0.1;
    endtask

    task automatic next_hcycle();
        @(posedge hclk);
        #0.1;
    endtask

    // The synchronized reset asserts two edges after rst_n falls, and
    // llr_ready and dec_valid are defined from that cycle on.
    task automatic core_reset();
        next_cycle();
        rst_n = 1'b0;
        fork
            begin
                repeat (3) next_cycle();
                rst_n = 1'b1;
            end
            begin
                repeat (2) next_cycle();
                core_checking = 1'b1;
            end
        join
    endtask

    // The port answers OKAY while hresetn is low
    task automatic fabric_reset();
        next_hcycle();
        hresetn         = 1'b0;
        fabric_checking = 1'b1;
        next_hcycle();
        hresetn = 1'b1;
    endtask

    // -------------------------------------------------------------------------
    // Traffic
    // -------------------------------------------------------------------------

    // fbus_out_valid is known two cycles after fbus_in_valid is driven
    task automatic framer_traffic();
        int beat;
        beat = 0;
        forever begin
            fbus_in_valid = (beat % 3) != 2;
            fbus_in_data  = {16{32'(beat)}};
            if (beat == 2) framer_checking = 1'b1;
            beat++;
            next_cycle();
        end
    endtask

    task automatic ahb(logic [7:0] address, logic write, logic [31:0] data);
        hsel   = 1'b1;
        htrans = 2'd2;
        haddr  = address;
        hwrite = write;
        hsize  = 3'd2;
        next_hcycle();
        hsel       = 1'b0;
        htrans     = 2'd0;
        hwdata     = data;
        read_phase = !write;
        reads     += !write;
        do begin
            @(posedge hclk);
        end while (hreadyout !== 1'b1);
        #0.1;
        read_phase = 1'b0;
    endtask

    task automatic send_frame();
        logic ready;
        for (int beat = 0; beat < FRAME_BEATS; beat++) begin
            llr_valid = 1'b1;
            llr_last  = beat == FRAME_BEATS - 1;
            llr_data  = 32'(beat * 32'h9e37_79b9);
            do begin
                @(negedge clk);
                ready = llr_ready;
                next_cycle();
            end while (ready !== 1'b1);
        end
        llr_valid = 1'b0;
        llr_last  = 1'b0;
    endtask

    task automatic wait_output();
        for (int waited = 0; waited < FRAME_TIMEOUT && output_beats < OUTPUT_BEATS; waited++) begin
            next_cycle();
        end
        if (output_beats != OUTPUT_BEATS) begin
            report("dec_valid", $sformatf("gave %0d beats of %0d", output_beats, OUTPUT_BEATS));
        end
    endtask

    // -------------------------------------------------------------------------
    // Scenarios
    // -------------------------------------------------------------------------

    initial begin
        scenario = "both";
        void'($value$plusargs("scenario=%s", scenario));

        rst_n         = 1'b1;
        hresetn       = 1'b1;
        llr_data      = 32'h0;
        llr_valid     = 1'b0;
        llr_last      = 1'b0;
        dec_ready     = 1'b1;
        fbus_in_data  = 'x;
        fbus_in_valid = 1'bx;
        hsel          = 1'b0;
        haddr         = 8'h0;
        htrans        = 2'd0;
        hwrite        = 1'b0;
        hsize         = 3'd2;
        hwdata        = 32'h0;
        scan_en       = 1'b0;
        scan_in       = '0;
        repeat (5) next_cycle();

        fork
            framer_traffic();
        join_none

        if (scenario == "core") begin
            core_reset();
            repeat (40) next_cycle();
        end else if (scenario == "fabric") begin
            fabric_reset();
            ahb(CONTROL, 1'b0, 32'h0);
            ahb(CONTROL, 1'b1, 32'h6);
            ahb(CONTROL, 1'b0, 32'h0);
            ahb(ID, 1'b1, 32'h0);
            ahb(ID, 1'b0, 32'h0);
            ahb(UNMAPPED, 1'b0, 32'h0);
            repeat (4) next_hcycle();
        end else if (scenario == "both") begin
            fork
                core_reset();
                fabric_reset();
            join
            ahb(CONTROL, 1'b0, 32'h0);
            ahb(CONTROL, 1'b1, 32'h1);
            ahb(STATUS, 1'b1, 32'h0);
            ahb(ID, 1'b0, 32'h0);
            repeat (80) next_cycle();
            send_frame();
            wait_output();
            repeat (100) next_cycle();
            ahb(STATUS, 1'b0, 32'h0);
            ahb(FRAME_COUNT, 1'b0, 32'h0);
            ahb(LLR_ERRORS, 1'b0, 32'h0);
        end else begin
            report("scenario", "is unknown");
        end

        // A scenario that sampled nothing has shown nothing
        if (core_samples == 0 && scenario != "fabric") report("core outputs", "never sampled");
        if (fabric_samples == 0 && scenario != "core") report("AHB outputs", "never sampled");
        if (framer_beats == 0) report("fbus_out_valid", "never high");

        if (errors == 0) begin
            $display("PASS %s: %0d core and %0d fabric samples known, %0d output beats, %0d framer beats, %0d reads",
                     scenario, core_samples, fabric_samples, output_beats, framer_beats, reads);
        end else begin
            $display("FAIL %s: %0d unknown or wrong samples", scenario, errors);
        end
        $finish;
    end

endmodule
