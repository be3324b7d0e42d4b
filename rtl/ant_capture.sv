// ============================================================================
// ant_capture.sv
// HE-LTF tone capture into the symbol SRAMs
// ============================================================================

module ant_capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        arm,
  input  logic        tone_valid,
  input  logic [31:0] tone_data,

  output logic        tone_taken,
  output logic [3:0]  write_enable,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data
);

  // --------------------------------------------------------------------------
  // Tone count
  // --------------------------------------------------------------------------

  logic       armed;
  logic [9:0] tone;
  logic       symbol;

  assign tone_taken = tone_valid & armed & ~arm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed  <= 1'b0;
      tone   <= '0;
      symbol <= 1'b0;
    end else if (arm) begin
      armed  <= 1'b1;
      tone   <= '0;
      symbol <= 1'b0;
    end else if (tone_taken) begin
      if (tone == 10'd995) begin
        tone   <= '0;
        symbol <= 1'b1;
        armed  <= ~symbol;
      end else begin
        tone <= tone + 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word packing
  // --------------------------------------------------------------------------

  // Word w of symbol s goes to SRAM 2s + w div 256, so the SRAM number is
  // {symbol, tone[9]} and the address tone[8:1].
  logic [31:0] even_tone;

  always_ff @(posedge clk) begin
    if (tone_taken && !tone[0]) begin
      even_tone <= tone_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else if (tone_taken && tone[0]) begin
      write_enable <= 4'b0001 << {symbol, tone[9]};
    end else begin
      write_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_taken && tone[0]) begin
      write_addr <= tone[8:1];
      write_data <= {tone_data, even_tone};
    end
  end

endmodule
