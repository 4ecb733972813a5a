// ----------------------------------------------------------------------------
// brx_tb_adc.sv : ADC sample drivers of the eight ports
// ----------------------------------------------------------------------------
module brx_tb_adc (
  input  logic        clk,
  input  logic [31:0] now,
  output logic [31:0] adc_data [8]
);

  localparam int MAX_WORDS    = 131072;
  localparam int MAX_SEGMENTS = 64;

  // Segment: port, first counter value, length, offset into the words
  logic [31:0]  words [MAX_WORDS];
  logic [127:0] segments [MAX_SEGMENTS];
  int           segment_count = 0;
  int           word_count = 0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      adc_data[k] = 32'd0;
    end
  end

  task automatic load(input string stem, input int count);
    $readmemh({stem, ".seg.hex"}, segments);
    $readmemh({stem, ".adc.hex"}, words);
    segment_count = count;
    word_count = 0;
    for (int s = 0; s < count; s++) begin
      if (int'(segments[s][31:0] + segments[s][63:32]) > word_count) begin
        word_count = int'(segments[s][31:0] + segments[s][63:32]);
      end
    end
  endtask

  // Words made by the bench, driven from the cycle in which the counter reads first
  task automatic add_segment(input int port, input logic [31:0] first, input logic [31:0] samples [$]);
    if (segment_count == MAX_SEGMENTS || word_count + samples.size() > MAX_WORDS) begin
      $error("no room for a segment of %0d words", samples.size());
      return;
    end
    segments[segment_count] = {29'd0, 3'(port), first, 32'(samples.size()), 32'(word_count)};
    for (int i = 0; i < samples.size(); i++) begin
      words[word_count + i] = samples[i];
    end
    word_count += samples.size();
    segment_count++;
  endtask

  // Symbol n of a burst is on the bus in the cycle in which the counter reads start + n
  always @(negedge clk) begin
    logic [31:0] value [8];
    logic [31:0] index;
    for (int k = 0; k < 8; k++) begin
      value[k] = 32'd0;
    end
    for (int s = 0; s < segment_count; s++) begin
      index = now - segments[s][95:64];
      if (index < segments[s][63:32]) begin
        value[segments[s][98:96]] = words[segments[s][31:0] + index];
      end
    end
    for (int k = 0; k < 8; k++) begin
      adc_data[k] = value[k];
    end
  end

endmodule
