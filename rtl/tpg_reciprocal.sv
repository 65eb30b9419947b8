// Logarithmic reciprocal

module tpg_reciprocal (
  input  logic        clk,
  input  logic        scan_en,

  // stage enables, E21 to E23
  input  logic        load_log,
  input  logic        load_index,
  input  logic        load_reciprocal,

  // tower energy, E20
  input  logic [17:0] energy,

  // leading-one position and reciprocal, E23
  output logic [4:0]  shift,
  output logic [16:0] reciprocal
);

  // log2(1 + i/64), 16 fraction bits
  localparam logic [15:0] LOG_TABLE [64] = '{
    16'd0, 16'd1466, 16'd2909, 16'd4331, 16'd5732, 16'd7112, 16'd8473, 16'd9814,
    16'd11136, 16'd12440, 16'd13727, 16'd14996, 16'd16248, 16'd17484, 16'd18704, 16'd19909,
    16'd21098, 16'd22272, 16'd23433, 16'd24579, 16'd25711, 16'd26830, 16'd27936, 16'd29029,
    16'd30109, 16'd31178, 16'd32234, 16'd33279, 16'd34312, 16'd35334, 16'd36346, 16'd37346,
    16'd38336, 16'd39316, 16'd40286, 16'd41246, 16'd42196, 16'd43137, 16'd44068, 16'd44990,
    16'd45904, 16'd46809, 16'd47705, 16'd48593, 16'd49472, 16'd50344, 16'd51207, 16'd52063,
    16'd52911, 16'd53751, 16'd54584, 16'd55410, 16'd56229, 16'd57040, 16'd57845, 16'd58643,
    16'd59434, 16'd60219, 16'd60997, 16'd61769, 16'd62534, 16'd63294, 16'd64047, 16'd64794
  };

  // difference to the next log entry
  localparam logic [10:0] SLOPE_TABLE [64] = '{
    11'd1466, 11'd1443, 11'd1422, 11'd1401, 11'd1380, 11'd1361, 11'd1341, 11'd1322,
    11'd1304, 11'd1287, 11'd1269, 11'd1252, 11'd1236, 11'd1220, 11'd1205, 11'd1189,
    11'd1174, 11'd1161, 11'd1146, 11'd1132, 11'd1119, 11'd1106, 11'd1093, 11'd1080,
    11'd1069, 11'd1056, 11'd1045, 11'd1033, 11'd1022, 11'd1012, 11'd1000, 11'd990,
    11'd980, 11'd970, 11'd960, 11'd950, 11'd941, 11'd931, 11'd922, 11'd914,
    11'd905, 11'd896, 11'd888, 11'd879, 11'd872, 11'd863, 11'd856, 11'd848,
    11'd840, 11'd833, 11'd826, 11'd819, 11'd811, 11'd805, 11'd798, 11'd791,
    11'd785, 11'd778, 11'd772, 11'd765, 11'd760, 11'd753, 11'd747, 11'd742
  };

  // 2^(-j/256), 16 fraction bits
  localparam logic [16:0] ANTILOG_TABLE [256] = '{
    17'd65536, 17'd65359, 17'd65182, 17'd65006, 17'd64830, 17'd64655, 17'd64480, 17'd64306,
    17'd64132, 17'd63958, 17'd63785, 17'd63613, 17'd63441, 17'd63269, 17'd63098, 17'd62928,
    17'd62757, 17'd62588, 17'd62419, 17'd62250, 17'd62081, 17'd61914, 17'd61746, 17'd61579,
    17'd61413, 17'd61247, 17'd61081, 17'd60916, 17'd60751, 17'd60587, 17'd60423, 17'd60260,
    17'd60097, 17'd59934, 17'd59772, 17'd59611, 17'd59449, 17'd59289, 17'd59128, 17'd58968,
    17'd58809, 17'd58650, 17'd58491, 17'd58333, 17'd58176, 17'd58018, 17'd57861, 17'd57705,
    17'd57549, 17'd57393, 17'd57238, 17'd57083, 17'd56929, 17'd56775, 17'd56622, 17'd56468,
    17'd56316, 17'd56163, 17'd56012, 17'd55860, 17'd55709, 17'd55558, 17'd55408, 17'd55258,
    17'd55109, 17'd54960, 17'd54811, 17'd54663, 17'd54515, 17'd54368, 17'd54221, 17'd54074,
    17'd53928, 17'd53782, 17'd53637, 17'd53492, 17'd53347, 17'd53203, 17'd53059, 17'd52916,
    17'd52773, 17'd52630, 17'd52488, 17'd52346, 17'd52204, 17'd52063, 17'd51922, 17'd51782,
    17'd51642, 17'd51502, 17'd51363, 17'd51224, 17'd51085, 17'd50947, 17'd50810, 17'd50672,
    17'd50535, 17'd50399, 17'd50262, 17'd50126, 17'd49991, 17'd49856, 17'd49721, 17'd49586,
    17'd49452, 17'd49319, 17'd49185, 17'd49052, 17'd48920, 17'd48787, 17'd48655, 17'd48524,
    17'd48393, 17'd48262, 17'd48131, 17'd48001, 17'd47871, 17'd47742, 17'd47613, 17'd47484,
    17'd47356, 17'd47228, 17'd47100, 17'd46973, 17'd46846, 17'd46719, 17'd46593, 17'd46467,
    17'd46341, 17'd46216, 17'd46091, 17'd45966, 17'd45842, 17'd45718, 17'd45594, 17'd45471,
    17'd45348, 17'd45225, 17'd45103, 17'd44981, 17'd44859, 17'd44738, 17'd44617, 17'd44497,
    17'd44376, 17'd44256, 17'd44137, 17'd44017, 17'd43898, 17'd43780, 17'd43661, 17'd43543,
    17'd43425, 17'd43308, 17'd43191, 17'd43074, 17'd42958, 17'd42841, 17'd42726, 17'd42610,
    17'd42495, 17'd42380, 17'd42265, 17'd42151, 17'd42037, 17'd41923, 17'd41810, 17'd41697,
    17'd41584, 17'd41472, 17'd41360, 17'd41248, 17'd41136, 17'd41025, 17'd40914, 17'd40804,
    17'd40693, 17'd40583, 17'd40473, 17'd40364, 17'd40255, 17'd40146, 17'd40037, 17'd39929,
    17'd39821, 17'd39714, 17'd39606, 17'd39499, 17'd39392, 17'd39286, 17'd39180, 17'd39074,
    17'd38968, 17'd38863, 17'd38757, 17'd38653, 17'd38548, 17'd38444, 17'd38340, 17'd38236,
    17'd38133, 17'd38030, 17'd37927, 17'd37824, 17'd37722, 17'd37620, 17'd37518, 17'd37417,
    17'd37316, 17'd37215, 17'd37114, 17'd37014, 17'd36914, 17'd36814, 17'd36715, 17'd36615,
    17'd36516, 17'd36417, 17'd36319, 17'd36221, 17'd36123, 17'd36025, 17'd35928, 17'd35831,
    17'd35734, 17'd35637, 17'd35541, 17'd35445, 17'd35349, 17'd35253, 17'd35158, 17'd35063,
    17'd34968, 17'd34874, 17'd34779, 17'd34685, 17'd34591, 17'd34498, 17'd34405, 17'd34312,
    17'd34219, 17'd34126, 17'd34034, 17'd33942, 17'd33850, 17'd33759, 17'd33667, 17'd33576,
    17'd33486, 17'd33395, 17'd33305, 17'd33215, 17'd33125, 17'd33035, 17'd32946, 17'd32857
  };

  logic [4:0]  leading;
  logic [16:0] fraction;
  logic [15:0] log_base;
  logic [10:0] log_slope;
  logic [10:0] remainder;
  logic [4:0]  index_shift;
  logic [21:0] interpolation;
  logic [7:0]  logarithm_high;
  logic [7:0]  antilog_index;
  logic [4:0]  logarithm_shift;
  logic        log_clk;
  logic        index_clk;
  logic        reciprocal_clk;

  // Clock each stage only when it carries a valid window
  tpg_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (load_log),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  tpg_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (load_index),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  tpg_clock_gate u_reciprocal_gate (
    .clk         (clk),
    .enable      (load_reciprocal),
    .test_enable (scan_en),
    .gated_clk   (reciprocal_clk)
  );

  // Find the leading one
  always_comb begin
    leading = 5'd0;
    for (int position = 0; position < 18; position++) begin
      if (energy[position]) begin
        leading = 5'(position);
      end
    end
  end

  // Normalize, dropping the leading one
  assign fraction = 17'(energy << (5'd17 - leading));

  // Look up the log table (E21)
  always_ff @(posedge log_clk) begin
    log_base <= LOG_TABLE[fraction[16:11]];
    log_slope <= SLOPE_TABLE[fraction[16:11]];
    remainder <= fraction[10:0];
    index_shift <= leading;
  end

  // Interpolate the logarithm, keeping its antilog index (E22)
  assign interpolation = log_slope * remainder;
  assign logarithm_high = 8'((log_base + 16'(interpolation >> 11)) >> 8);

  always_ff @(posedge index_clk) begin
    antilog_index <= logarithm_high;
    logarithm_shift <= index_shift;
  end

  // Look up the antilog (E23)
  always_ff @(posedge reciprocal_clk) begin
    reciprocal <= ANTILOG_TABLE[antilog_index];
    shift <= logarithm_shift;
  end

endmodule
