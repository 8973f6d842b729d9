// Stage 2 quantizers of every lane and component with their bin register.
module sdm_quant_stage
  import sdm_pkg::*;
  import sdm_slice_pkg::*;
(
  input  logic core_clk,
  input  logic [SAMPLE_WIDTH-1:0] sample_data,
  input  logic [COMPONENTS-1:0][GAIN_WIDTH-1:0] gains,
  output logic [TABLES-1:0][BIN_WIDTH-1:0] bin_codes
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar c = 0; c < COMPONENTS; c++) begin : g_component
      localparam int TABLE = COMPONENTS * l + c;

      logic [BIN_WIDTH-1:0] bin;

      sdm_quantizer u_quantizer (
        .sample(sample_data[COMPONENT_WIDTH*TABLE +: COMPONENT_WIDTH]),
        .gain(gains[c]),
        .bin(bin)
      );

      always_ff @(posedge core_clk) begin
        bin_codes[TABLE] <= bin;
      end
    end
  end

endmodule
