// The pclk side's view of the clk domain's reset. rst_n clears the first stage asynchronously, so that a pulse of
// any width is caught, and two more stages carry the view into pclk, so that it changes only at pclk edges when
// rst_n falls as well as when it rises: every pclk register that reads it sees one value at an edge.
// The view falls two or three pclk edges after rst_n falls and rises at the third or fourth pclk edge after
// rst_n rises. The pclk domain's reset sets it to up: the front end starts no access in the first four pclk
// cycles after that reset is released, and from the third the stages show rst_n.
module tpp_domain_monitor (
    input  wire pclk,
    input  wire rst_pclk_n,
    input  wire rst_n_in,
    output wire up
);

    reg stage1;
    reg stage2;
    reg stage3;

    always @(posedge pclk or negedge rst_n_in) begin
        if (!rst_n_in)
            stage1 <= 1'b0;
        else
            stage1 <= 1'b1;
    end

    always @(posedge pclk or negedge rst_pclk_n) begin
        if (!rst_pclk_n) begin
            stage2 <= 1'b1;
            stage3 <= 1'b1;
        end else begin
            stage2 <= stage1;
            stage3 <= stage2;
        end
    end

    assign up = stage3;

endmodule
