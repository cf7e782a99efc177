// Launch clock delayed through eight LUTs against a direct capture clock
module hold_launch (
    input  wire clk,
    input  wire d,
    output wire q
);
    // Delay chain kept as separate LUTs
    wire [8:0] chain;
    assign chain[0] = clk;
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : delay
            (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
                .A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i + 1])
            );
        end
    endgenerate

    wire delayed_clk = chain[8];
`ifdef LATE_CAPTURE
    wire launch_clk = clk;
    wire capture_clk = delayed_clk;
`else
    wire launch_clk = delayed_clk;
    wire capture_clk = clk;
`endif

    // Give each clock an interior path so it has an Fmax line
    reg [3:0] launch_count, capture_count;
    always @(posedge launch_clk) launch_count <= launch_count + {3'd0, d};
    always @(posedge capture_clk) capture_count <= capture_count + {3'd0, launch_count[3]};

    assign q = capture_count[3];
endmodule
