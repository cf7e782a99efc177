// Engine registers and event table

module engine_registers (
    input  logic        clk,
    input  logic        rst,

    input  logic        rb_valid,
    input  logic        rb_write,
    input  logic [15:0] rb_addr,
    // No field is wider than 23 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] rb_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] rb_rdata,

    output logic [4:0]  image_groups,
    output logic [9:0]  image_rows,
    output logic [15:0] image_x0,
    output logic [15:0] image_dx,
    output logic [5:0]  image_dz,
    output logic [7:0]  aperture_fnum,
    output logic [15:0] phase_kappa,
    output logic [3:0]  sum_shift,

    // curved geometry, no domain reset
    output logic        geometry_mode,
    output logic [13:0] geometry_rho,
    output logic [8:0]  geometry_last,
    output logic        geometry_write,
    output logic        start_table_write,
    output logic [8:0]  start_table_address,
    output logic [69:0] start_table_data,

    // event table read by the control, one cycle from address to data
    input  logic        table_read,
    input  logic [9:0]  table_address,
    output logic [15:0] table_data,
    output logic        table_busy
);

    localparam logic [15:0] IMG_COLS = 16'h3000;
    localparam logic [15:0] IMG_ROWS = 16'h3001;
    localparam logic [15:0] IMG_X0 = 16'h3002;
    localparam logic [15:0] IMG_DX = 16'h3003;
    localparam logic [15:0] IMG_DZ = 16'h3004;
    localparam logic [15:0] APOD_FNUM = 16'h3005;
    localparam logic [15:0] PHASE_KAPPA = 16'h3006;
    localparam logic [15:0] SUM_SHIFT = 16'h3007;
    localparam logic [15:0] GEOM_MODE = 16'h3008;
    localparam logic [15:0] GEOM_RHO = 16'h3009;
    localparam logic [15:0] GEOM_LAST = 16'h300A;

    // event table at 0x3400 + 64 k: XV at 0, ZV at 1, XE of channel ch at 32 + ch
    logic table_hit;
    logic table_entry;
    logic table_signed;

    assign table_hit = rb_addr[15:10] == 6'b0011_01;
    assign table_entry = rb_addr[5] || rb_addr[4:1] == '0;
    assign table_signed = rb_addr[5] || !rb_addr[0];
    assign table_busy = rb_valid && rb_write && table_hit && table_entry;

    logic [15:0] table_memory [1024];
    logic [15:0] table_word;

    initial begin
        for (int i = 0; i < 1024; i++)
            table_memory[i] = '0;
    end

    always_ff @(posedge clk) begin
        if (rb_valid && table_hit) begin
            if (rb_write && table_entry)
                table_memory[rb_addr[9:0]] <= rb_wdata[15:0];
            table_word <= table_memory[rb_addr[9:0]];
        end
    end

    always_ff @(posedge clk) begin
        if (table_read)
            table_data <= table_memory[table_address];
    end

    // geometry and scaling registers
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            image_groups <= 5'd24;
            image_rows <= 10'd512;
            image_x0 <= -16'sd3895;
            image_dx <= 16'd41;
            image_dz <= 6'd30;
            aperture_fnum <= 8'd6;
            phase_kappa <= 16'd1024;
            sum_shift <= 4'd7;
        end else if (rb_valid && rb_write) begin
            case (rb_addr)
                IMG_COLS: image_groups <= rb_wdata[7:3];
                IMG_ROWS: image_rows <= rb_wdata[9:0];
                IMG_X0: image_x0 <= rb_wdata[15:0];
                IMG_DX: image_dx <= rb_wdata[15:0];
                IMG_DZ: image_dz <= rb_wdata[5:0];
                APOD_FNUM: aperture_fnum <= rb_wdata[7:0];
                PHASE_KAPPA: phase_kappa <= rb_wdata[15:0];
                SUM_SHIFT: sum_shift <= rb_wdata[3:0];
                default: ;
            endcase
        end
    end

    // Keep the geometry and the held table fields through a domain reset, so
    // that a reset between field 2 and field 3 of an entry stores the entry
    // as written. Writes are still refused while the domain is in reset.
    logic        geometry_hit;
    logic        start_table_hit;
    logic        geometry_access;
    logic [14:0] held_radius;
    logic [15:0] held_remainder;
    logic [22:0] held_chord;

    initial begin
        geometry_mode = 1'b0;
        geometry_rho = 14'd10390;
        geometry_last = 9'd511;
    end

    assign geometry_hit = rb_addr == GEOM_MODE || rb_addr == GEOM_RHO || rb_addr == GEOM_LAST;
    assign start_table_hit = rb_addr[15:11] == 5'b0011_1;
    assign geometry_access = !rst && rb_valid && rb_write;
    assign geometry_write = geometry_access && (geometry_hit || start_table_hit);

    always_ff @(posedge clk) begin
        if (geometry_access) begin
            case (rb_addr)
                GEOM_MODE: geometry_mode <= rb_wdata[0];
                GEOM_RHO: geometry_rho <= rb_wdata[13:0];
                GEOM_LAST: geometry_last <= rb_wdata[8:0];
                default: ;
            endcase
        end

        if (geometry_access && start_table_hit) begin
            case (rb_addr[1:0])
                2'd0: held_radius <= rb_wdata[14:0];
                2'd1: held_remainder <= rb_wdata[15:0];
                2'd2: held_chord <= rb_wdata[22:0];
                default: ;
            endcase
        end
    end

    // field 3 stores the entry with the fields held
    assign start_table_write = geometry_access && start_table_hit && rb_addr[1:0] == 2'd3;
    assign start_table_address = rb_addr[10:2];
    assign start_table_data = {held_radius, held_remainder, held_chord, rb_wdata[15:0]};

    // read data, registered on the access and held until the next one
    logic [31:0] register_word;
    logic        from_table;
    logic        word_signed;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            register_word <= '0;
            from_table <= 1'b0;
            word_signed <= 1'b0;
        end else if (rb_valid) begin
            from_table <= table_hit && table_entry;
            word_signed <= table_signed;
            case (rb_addr)
                IMG_COLS: register_word <= 32'({image_groups, 3'b000});
                IMG_ROWS: register_word <= 32'(image_rows);
                IMG_X0: register_word <= 32'(signed'(image_x0));
                IMG_DX: register_word <= 32'(signed'(image_dx));
                IMG_DZ: register_word <= 32'(image_dz);
                APOD_FNUM: register_word <= 32'(aperture_fnum);
                PHASE_KAPPA: register_word <= 32'(phase_kappa);
                SUM_SHIFT: register_word <= 32'(sum_shift);
                GEOM_MODE: register_word <= 32'(geometry_mode);
                GEOM_RHO: register_word <= 32'(geometry_rho);
                GEOM_LAST: register_word <= 32'(geometry_last);
                default: register_word <= '0;
            endcase
        end
    end

    assign rb_rdata = !from_table ? register_word
                    : word_signed ? 32'(signed'(table_word)) : 32'(table_word);

endmodule
