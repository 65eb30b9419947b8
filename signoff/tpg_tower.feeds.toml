# Feed points of tpg_tower, written by scripts/feed_points.py (make feeds); do not edit
# VDD: vias of the top's TopMetal2 straps onto the TopMetal1 pins of u_tower0
# VSS: vias of the top's TopMetal2 straps onto the TopMetal1 pins of u_tower1
# Points in the partition's own coordinates; each net takes the instance with the fewest crossings
[power]
sources.VDD = [
  ["TopMetal1", 42.420, 48.460],
  ["TopMetal1", 80.040, 48.460],
  ["TopMetal1", 117.660, 48.460],
  ["TopMetal1", 155.280, 48.460],
  ["TopMetal1", 192.900, 48.460],
  ["TopMetal1", 230.520, 48.460],
  ["TopMetal1", 268.140, 48.460],
  ["TopMetal1", 305.760, 48.460],
  ["TopMetal1", 343.380, 48.460],
  ["TopMetal1", 381.000, 48.460],
  ["TopMetal1", 418.620, 48.460],
  ["TopMetal1", 456.240, 48.460],
  ["TopMetal1", 493.860, 48.460],
  ["TopMetal1", 531.480, 48.460],
  ["TopMetal1", 569.100, 48.460],
  ["TopMetal1", 606.720, 48.460],
  ["TopMetal1", 644.340, 48.460],
  ["TopMetal1", 681.960, 48.460],
  ["TopMetal1", 719.580, 48.460],
  ["TopMetal1", 757.200, 48.460],
  ["TopMetal1", 794.820, 48.460],
  ["TopMetal1", 832.440, 48.460],
  ["TopMetal1", 870.060, 48.460],
  ["TopMetal1", 907.680, 48.460],
  ["TopMetal1", 945.300, 48.460],
  ["TopMetal1", 982.920, 48.460],
  ["TopMetal1", 1020.540, 48.460],
  ["TopMetal1", 1058.160, 48.460],
  ["TopMetal1", 1095.780, 48.460],
  ["TopMetal1", 1133.400, 48.460],
  ["TopMetal1", 1171.020, 48.460],
  ["TopMetal1", 1208.640, 48.460],
  ["TopMetal1", 1246.260, 48.460],
  ["TopMetal1", 1283.880, 48.460],
  ["TopMetal1", 1321.500, 48.460],
  ["TopMetal1", 1359.120, 48.460],
  ["TopMetal1", 1396.740, 48.460],
  ["TopMetal1", 1434.360, 48.460],
  ["TopMetal1", 1471.980, 48.460],
  ["TopMetal1", 1509.600, 48.460],
  ["TopMetal1", 1547.220, 48.460],
  ["TopMetal1", 1584.840, 48.460],
  ["TopMetal1", 1622.460, 48.460],
  ["TopMetal1", 1660.080, 48.460],
  ["TopMetal1", 1697.700, 48.460],
  ["TopMetal1", 1735.320, 48.460],
  ["TopMetal1", 1772.940, 48.460],
  ["TopMetal1", 1810.560, 48.460],
  ["TopMetal1", 1848.180, 48.460],
  ["TopMetal1", 1885.800, 48.460],
  ["TopMetal1", 1923.420, 48.460],
  ["TopMetal1", 1961.040, 48.460],
  ["TopMetal1", 1998.660, 48.460],
  ["TopMetal1", 2036.280, 48.460],
  ["TopMetal1", 2073.900, 48.460],
  ["TopMetal1", 2111.520, 48.460],
  ["TopMetal1", 2149.140, 48.460],
  ["TopMetal1", 2186.760, 48.460],
  ["TopMetal1", 2224.380, 48.460],
  ["TopMetal1", 2262.000, 48.460],
  ["TopMetal1", 2299.620, 48.460],
  ["TopMetal1", 2337.240, 48.460],
  ["TopMetal1", 2374.860, 48.460],
  ["TopMetal1", 2412.480, 48.460],
  ["TopMetal1", 2450.100, 48.460],
  ["TopMetal1", 2487.720, 48.460],
  ["TopMetal1", 2525.340, 48.460],
  ["TopMetal1", 2562.960, 48.460],
  ["TopMetal1", 2600.580, 48.460],
  ["TopMetal1", 2638.200, 48.460],
  ["TopMetal1", 2675.820, 48.460],
  ["TopMetal1", 2713.440, 48.460],
  ["TopMetal1", 2751.060, 48.460],
  ["TopMetal1", 2788.680, 48.460],
  ["TopMetal1", 42.420, 98.460],
  ["TopMetal1", 80.040, 98.460],
  ["TopMetal1", 117.660, 98.460],
  ["TopMetal1", 155.280, 98.460],
  ["TopMetal1", 192.900, 98.460],
  ["TopMetal1", 230.520, 98.460],
  ["TopMetal1", 268.140, 98.460],
  ["TopMetal1", 305.760, 98.460],
  ["TopMetal1", 343.380, 98.460],
  ["TopMetal1", 381.000, 98.460],
  ["TopMetal1", 418.620, 98.460],
  ["TopMetal1", 456.240, 98.460],
  ["TopMetal1", 493.860, 98.460],
  ["TopMetal1", 531.480, 98.460],
  ["TopMetal1", 569.100, 98.460],
  ["TopMetal1", 606.720, 98.460],
  ["TopMetal1", 644.340, 98.460],
  ["TopMetal1", 681.960, 98.460],
  ["TopMetal1", 719.580, 98.460],
  ["TopMetal1", 757.200, 98.460],
  ["TopMetal1", 794.820, 98.460],
  ["TopMetal1", 832.440, 98.460],
  ["TopMetal1", 870.060, 98.460],
  ["TopMetal1", 907.680, 98.460],
  ["TopMetal1", 945.300, 98.460],
  ["TopMetal1", 982.920, 98.460],
  ["TopMetal1", 1020.540, 98.460],
  ["TopMetal1", 1058.160, 98.460],
  ["TopMetal1", 1095.780, 98.460],
  ["TopMetal1", 1133.400, 98.460],
  ["TopMetal1", 1171.020, 98.460],
  ["TopMetal1", 1208.640, 98.460],
  ["TopMetal1", 1246.260, 98.460],
  ["TopMetal1", 1283.880, 98.460],
  ["TopMetal1", 1321.500, 98.460],
  ["TopMetal1", 1359.120, 98.460],
  ["TopMetal1", 1396.740, 98.460],
  ["TopMetal1", 1434.360, 98.460],
  ["TopMetal1", 1471.980, 98.460],
  ["TopMetal1", 1509.600, 98.460],
  ["TopMetal1", 1547.220, 98.460],
  ["TopMetal1", 1584.840, 98.460],
  ["TopMetal1", 1622.460, 98.460],
  ["TopMetal1", 1660.080, 98.460],
  ["TopMetal1", 1697.700, 98.460],
  ["TopMetal1", 1735.320, 98.460],
  ["TopMetal1", 1772.940, 98.460],
  ["TopMetal1", 1810.560, 98.460],
  ["TopMetal1", 1848.180, 98.460],
  ["TopMetal1", 1885.800, 98.460],
  ["TopMetal1", 1923.420, 98.460],
  ["TopMetal1", 1961.040, 98.460],
  ["TopMetal1", 1998.660, 98.460],
  ["TopMetal1", 2036.280, 98.460],
  ["TopMetal1", 2073.900, 98.460],
  ["TopMetal1", 2111.520, 98.460],
  ["TopMetal1", 2149.140, 98.460],
  ["TopMetal1", 2186.760, 98.460],
  ["TopMetal1", 2224.380, 98.460],
  ["TopMetal1", 2262.000, 98.460],
  ["TopMetal1", 2299.620, 98.460],
  ["TopMetal1", 2337.240, 98.460],
  ["TopMetal1", 2374.860, 98.460],
  ["TopMetal1", 2412.480, 98.460],
  ["TopMetal1", 2450.100, 98.460],
  ["TopMetal1", 2487.720, 98.460],
  ["TopMetal1", 2525.340, 98.460],
  ["TopMetal1", 2562.960, 98.460],
  ["TopMetal1", 2600.580, 98.460],
  ["TopMetal1", 2638.200, 98.460],
  ["TopMetal1", 2675.820, 98.460],
  ["TopMetal1", 2713.440, 98.460],
  ["TopMetal1", 2751.060, 98.460],
  ["TopMetal1", 2788.680, 98.460],
  ["TopMetal1", 42.420, 148.460],
  ["TopMetal1", 80.040, 148.460],
  ["TopMetal1", 117.660, 148.460],
  ["TopMetal1", 155.280, 148.460],
  ["TopMetal1", 192.900, 148.460],
  ["TopMetal1", 230.520, 148.460],
  ["TopMetal1", 268.140, 148.460],
  ["TopMetal1", 305.760, 148.460],
  ["TopMetal1", 343.380, 148.460],
  ["TopMetal1", 381.000, 148.460],
  ["TopMetal1", 418.620, 148.460],
  ["TopMetal1", 456.240, 148.460],
  ["TopMetal1", 493.860, 148.460],
  ["TopMetal1", 531.480, 148.460],
  ["TopMetal1", 569.100, 148.460],
  ["TopMetal1", 606.720, 148.460],
  ["TopMetal1", 644.340, 148.460],
  ["TopMetal1", 681.960, 148.460],
  ["TopMetal1", 719.580, 148.460],
  ["TopMetal1", 757.200, 148.460],
  ["TopMetal1", 794.820, 148.460],
  ["TopMetal1", 832.440, 148.460],
  ["TopMetal1", 870.060, 148.460],
  ["TopMetal1", 907.680, 148.460],
  ["TopMetal1", 945.300, 148.460],
  ["TopMetal1", 982.920, 148.460],
  ["TopMetal1", 1020.540, 148.460],
  ["TopMetal1", 1058.160, 148.460],
  ["TopMetal1", 1095.780, 148.460],
  ["TopMetal1", 1133.400, 148.460],
  ["TopMetal1", 1171.020, 148.460],
  ["TopMetal1", 1208.640, 148.460],
  ["TopMetal1", 1246.260, 148.460],
  ["TopMetal1", 1283.880, 148.460],
  ["TopMetal1", 1321.500, 148.460],
  ["TopMetal1", 1359.120, 148.460],
  ["TopMetal1", 1396.740, 148.460],
  ["TopMetal1", 1434.360, 148.460],
  ["TopMetal1", 1471.980, 148.460],
  ["TopMetal1", 1509.600, 148.460],
  ["TopMetal1", 1547.220, 148.460],
  ["TopMetal1", 1584.840, 148.460],
  ["TopMetal1", 1622.460, 148.460],
  ["TopMetal1", 1660.080, 148.460],
  ["TopMetal1", 1697.700, 148.460],
  ["TopMetal1", 1735.320, 148.460],
  ["TopMetal1", 1772.940, 148.460],
  ["TopMetal1", 1810.560, 148.460],
  ["TopMetal1", 1848.180, 148.460],
  ["TopMetal1", 1885.800, 148.460],
  ["TopMetal1", 1923.420, 148.460],
  ["TopMetal1", 1961.040, 148.460],
  ["TopMetal1", 1998.660, 148.460],
  ["TopMetal1", 2036.280, 148.460],
  ["TopMetal1", 2073.900, 148.460],
  ["TopMetal1", 2111.520, 148.460],
  ["TopMetal1", 2149.140, 148.460],
  ["TopMetal1", 2186.760, 148.460],
  ["TopMetal1", 2224.380, 148.460],
  ["TopMetal1", 2262.000, 148.460],
  ["TopMetal1", 2299.620, 148.460],
  ["TopMetal1", 2337.240, 148.460],
  ["TopMetal1", 2374.860, 148.460],
  ["TopMetal1", 2412.480, 148.460],
  ["TopMetal1", 2450.100, 148.460],
  ["TopMetal1", 2487.720, 148.460],
  ["TopMetal1", 2525.340, 148.460],
  ["TopMetal1", 2562.960, 148.460],
  ["TopMetal1", 2600.580, 148.460],
  ["TopMetal1", 2638.200, 148.460],
  ["TopMetal1", 2675.820, 148.460],
  ["TopMetal1", 2713.440, 148.460],
  ["TopMetal1", 2751.060, 148.460],
  ["TopMetal1", 2788.680, 148.460],
  ["TopMetal1", 42.420, 198.460],
  ["TopMetal1", 80.040, 198.460],
  ["TopMetal1", 117.660, 198.460],
  ["TopMetal1", 155.280, 198.460],
  ["TopMetal1", 192.900, 198.460],
  ["TopMetal1", 230.520, 198.460],
  ["TopMetal1", 268.140, 198.460],
  ["TopMetal1", 305.760, 198.460],
  ["TopMetal1", 343.380, 198.460],
  ["TopMetal1", 381.000, 198.460],
  ["TopMetal1", 418.620, 198.460],
  ["TopMetal1", 456.240, 198.460],
  ["TopMetal1", 493.860, 198.460],
  ["TopMetal1", 531.480, 198.460],
  ["TopMetal1", 569.100, 198.460],
  ["TopMetal1", 606.720, 198.460],
  ["TopMetal1", 644.340, 198.460],
  ["TopMetal1", 681.960, 198.460],
  ["TopMetal1", 719.580, 198.460],
  ["TopMetal1", 757.200, 198.460],
  ["TopMetal1", 794.820, 198.460],
  ["TopMetal1", 832.440, 198.460],
  ["TopMetal1", 870.060, 198.460],
  ["TopMetal1", 907.680, 198.460],
  ["TopMetal1", 945.300, 198.460],
  ["TopMetal1", 982.920, 198.460],
  ["TopMetal1", 1020.540, 198.460],
  ["TopMetal1", 1058.160, 198.460],
  ["TopMetal1", 1095.780, 198.460],
  ["TopMetal1", 1133.400, 198.460],
  ["TopMetal1", 1171.020, 198.460],
  ["TopMetal1", 1208.640, 198.460],
  ["TopMetal1", 1246.260, 198.460],
  ["TopMetal1", 1283.880, 198.460],
  ["TopMetal1", 1321.500, 198.460],
  ["TopMetal1", 1359.120, 198.460],
  ["TopMetal1", 1396.740, 198.460],
  ["TopMetal1", 1434.360, 198.460],
  ["TopMetal1", 1471.980, 198.460],
  ["TopMetal1", 1509.600, 198.460],
  ["TopMetal1", 1547.220, 198.460],
  ["TopMetal1", 1584.840, 198.460],
  ["TopMetal1", 1622.460, 198.460],
  ["TopMetal1", 1660.080, 198.460],
  ["TopMetal1", 1697.700, 198.460],
  ["TopMetal1", 1735.320, 198.460],
  ["TopMetal1", 1772.940, 198.460],
  ["TopMetal1", 1810.560, 198.460],
  ["TopMetal1", 1848.180, 198.460],
  ["TopMetal1", 1885.800, 198.460],
  ["TopMetal1", 1923.420, 198.460],
  ["TopMetal1", 1961.040, 198.460],
  ["TopMetal1", 1998.660, 198.460],
  ["TopMetal1", 2036.280, 198.460],
  ["TopMetal1", 2073.900, 198.460],
  ["TopMetal1", 2111.520, 198.460],
  ["TopMetal1", 2149.140, 198.460],
  ["TopMetal1", 2186.760, 198.460],
  ["TopMetal1", 2224.380, 198.460],
  ["TopMetal1", 2262.000, 198.460],
  ["TopMetal1", 2299.620, 198.460],
  ["TopMetal1", 2337.240, 198.460],
  ["TopMetal1", 2374.860, 198.460],
  ["TopMetal1", 2412.480, 198.460],
  ["TopMetal1", 2450.100, 198.460],
  ["TopMetal1", 2487.720, 198.460],
  ["TopMetal1", 2525.340, 198.460],
  ["TopMetal1", 2562.960, 198.460],
  ["TopMetal1", 2600.580, 198.460],
  ["TopMetal1", 2638.200, 198.460],
  ["TopMetal1", 2675.820, 198.460],
  ["TopMetal1", 2713.440, 198.460],
  ["TopMetal1", 2751.060, 198.460],
  ["TopMetal1", 2788.680, 198.460],
  ["TopMetal1", 42.420, 248.460],
  ["TopMetal1", 80.040, 248.460],
  ["TopMetal1", 117.660, 248.460],
  ["TopMetal1", 155.280, 248.460],
  ["TopMetal1", 192.900, 248.460],
  ["TopMetal1", 230.520, 248.460],
  ["TopMetal1", 268.140, 248.460],
  ["TopMetal1", 305.760, 248.460],
  ["TopMetal1", 343.380, 248.460],
  ["TopMetal1", 381.000, 248.460],
  ["TopMetal1", 418.620, 248.460],
  ["TopMetal1", 456.240, 248.460],
  ["TopMetal1", 493.860, 248.460],
  ["TopMetal1", 531.480, 248.460],
  ["TopMetal1", 569.100, 248.460],
  ["TopMetal1", 606.720, 248.460],
  ["TopMetal1", 644.340, 248.460],
  ["TopMetal1", 681.960, 248.460],
  ["TopMetal1", 719.580, 248.460],
  ["TopMetal1", 757.200, 248.460],
  ["TopMetal1", 794.820, 248.460],
  ["TopMetal1", 832.440, 248.460],
  ["TopMetal1", 870.060, 248.460],
  ["TopMetal1", 907.680, 248.460],
  ["TopMetal1", 945.300, 248.460],
  ["TopMetal1", 982.920, 248.460],
  ["TopMetal1", 1020.540, 248.460],
  ["TopMetal1", 1058.160, 248.460],
  ["TopMetal1", 1095.780, 248.460],
  ["TopMetal1", 1133.400, 248.460],
  ["TopMetal1", 1171.020, 248.460],
  ["TopMetal1", 1208.640, 248.460],
  ["TopMetal1", 1246.260, 248.460],
  ["TopMetal1", 1283.880, 248.460],
  ["TopMetal1", 1321.500, 248.460],
  ["TopMetal1", 1359.120, 248.460],
  ["TopMetal1", 1396.740, 248.460],
  ["TopMetal1", 1434.360, 248.460],
  ["TopMetal1", 1471.980, 248.460],
  ["TopMetal1", 1509.600, 248.460],
  ["TopMetal1", 1547.220, 248.460],
  ["TopMetal1", 1584.840, 248.460],
  ["TopMetal1", 1622.460, 248.460],
  ["TopMetal1", 1660.080, 248.460],
  ["TopMetal1", 1697.700, 248.460],
  ["TopMetal1", 1735.320, 248.460],
  ["TopMetal1", 1772.940, 248.460],
  ["TopMetal1", 1810.560, 248.460],
  ["TopMetal1", 1848.180, 248.460],
  ["TopMetal1", 1885.800, 248.460],
  ["TopMetal1", 1923.420, 248.460],
  ["TopMetal1", 1961.040, 248.460],
  ["TopMetal1", 1998.660, 248.460],
  ["TopMetal1", 2036.280, 248.460],
  ["TopMetal1", 2073.900, 248.460],
  ["TopMetal1", 2111.520, 248.460],
  ["TopMetal1", 2149.140, 248.460],
  ["TopMetal1", 2186.760, 248.460],
  ["TopMetal1", 2224.380, 248.460],
  ["TopMetal1", 2262.000, 248.460],
  ["TopMetal1", 2299.620, 248.460],
  ["TopMetal1", 2337.240, 248.460],
  ["TopMetal1", 2374.860, 248.460],
  ["TopMetal1", 2412.480, 248.460],
  ["TopMetal1", 2450.100, 248.460],
  ["TopMetal1", 2487.720, 248.460],
  ["TopMetal1", 2525.340, 248.460],
  ["TopMetal1", 2562.960, 248.460],
  ["TopMetal1", 2600.580, 248.460],
  ["TopMetal1", 2638.200, 248.460],
  ["TopMetal1", 2675.820, 248.460],
  ["TopMetal1", 2713.440, 248.460],
  ["TopMetal1", 2751.060, 248.460],
  ["TopMetal1", 2788.680, 248.460],
  ["TopMetal1", 42.420, 298.460],
  ["TopMetal1", 80.040, 298.460],
  ["TopMetal1", 117.660, 298.460],
  ["TopMetal1", 155.280, 298.460],
  ["TopMetal1", 192.900, 298.460],
  ["TopMetal1", 230.520, 298.460],
  ["TopMetal1", 268.140, 298.460],
  ["TopMetal1", 305.760, 298.460],
  ["TopMetal1", 343.380, 298.460],
  ["TopMetal1", 381.000, 298.460],
  ["TopMetal1", 418.620, 298.460],
  ["TopMetal1", 456.240, 298.460],
  ["TopMetal1", 493.860, 298.460],
  ["TopMetal1", 531.480, 298.460],
  ["TopMetal1", 569.100, 298.460],
  ["TopMetal1", 606.720, 298.460],
  ["TopMetal1", 644.340, 298.460],
  ["TopMetal1", 681.960, 298.460],
  ["TopMetal1", 719.580, 298.460],
  ["TopMetal1", 757.200, 298.460],
  ["TopMetal1", 794.820, 298.460],
  ["TopMetal1", 832.440, 298.460],
  ["TopMetal1", 870.060, 298.460],
  ["TopMetal1", 907.680, 298.460],
  ["TopMetal1", 945.300, 298.460],
  ["TopMetal1", 982.920, 298.460],
  ["TopMetal1", 1020.540, 298.460],
  ["TopMetal1", 1058.160, 298.460],
  ["TopMetal1", 1095.780, 298.460],
  ["TopMetal1", 1133.400, 298.460],
  ["TopMetal1", 1171.020, 298.460],
  ["TopMetal1", 1208.640, 298.460],
  ["TopMetal1", 1246.260, 298.460],
  ["TopMetal1", 1283.880, 298.460],
  ["TopMetal1", 1321.500, 298.460],
  ["TopMetal1", 1359.120, 298.460],
  ["TopMetal1", 1396.740, 298.460],
  ["TopMetal1", 1434.360, 298.460],
  ["TopMetal1", 1471.980, 298.460],
  ["TopMetal1", 1509.600, 298.460],
  ["TopMetal1", 1547.220, 298.460],
  ["TopMetal1", 1584.840, 298.460],
  ["TopMetal1", 1622.460, 298.460],
  ["TopMetal1", 1660.080, 298.460],
  ["TopMetal1", 1697.700, 298.460],
  ["TopMetal1", 1735.320, 298.460],
  ["TopMetal1", 1772.940, 298.460],
  ["TopMetal1", 1810.560, 298.460],
  ["TopMetal1", 1848.180, 298.460],
  ["TopMetal1", 1885.800, 298.460],
  ["TopMetal1", 1923.420, 298.460],
  ["TopMetal1", 1961.040, 298.460],
  ["TopMetal1", 1998.660, 298.460],
  ["TopMetal1", 2036.280, 298.460],
  ["TopMetal1", 2073.900, 298.460],
  ["TopMetal1", 2111.520, 298.460],
  ["TopMetal1", 2149.140, 298.460],
  ["TopMetal1", 2186.760, 298.460],
  ["TopMetal1", 2224.380, 298.460],
  ["TopMetal1", 2262.000, 298.460],
  ["TopMetal1", 2299.620, 298.460],
  ["TopMetal1", 2337.240, 298.460],
  ["TopMetal1", 2374.860, 298.460],
  ["TopMetal1", 2412.480, 298.460],
  ["TopMetal1", 2450.100, 298.460],
  ["TopMetal1", 2487.720, 298.460],
  ["TopMetal1", 2525.340, 298.460],
  ["TopMetal1", 2562.960, 298.460],
  ["TopMetal1", 2600.580, 298.460],
  ["TopMetal1", 2638.200, 298.460],
  ["TopMetal1", 2675.820, 298.460],
  ["TopMetal1", 2713.440, 298.460],
  ["TopMetal1", 2751.060, 298.460],
  ["TopMetal1", 2788.680, 298.460],
  ["TopMetal1", 42.420, 348.460],
  ["TopMetal1", 80.040, 348.460],
  ["TopMetal1", 117.660, 348.460],
  ["TopMetal1", 155.280, 348.460],
  ["TopMetal1", 192.900, 348.460],
  ["TopMetal1", 230.520, 348.460],
  ["TopMetal1", 268.140, 348.460],
  ["TopMetal1", 305.760, 348.460],
  ["TopMetal1", 343.380, 348.460],
  ["TopMetal1", 381.000, 348.460],
  ["TopMetal1", 418.620, 348.460],
  ["TopMetal1", 456.240, 348.460],
  ["TopMetal1", 493.860, 348.460],
  ["TopMetal1", 531.480, 348.460],
  ["TopMetal1", 569.100, 348.460],
  ["TopMetal1", 606.720, 348.460],
  ["TopMetal1", 644.340, 348.460],
  ["TopMetal1", 681.960, 348.460],
  ["TopMetal1", 719.580, 348.460],
  ["TopMetal1", 757.200, 348.460],
  ["TopMetal1", 794.820, 348.460],
  ["TopMetal1", 832.440, 348.460],
  ["TopMetal1", 870.060, 348.460],
  ["TopMetal1", 907.680, 348.460],
  ["TopMetal1", 945.300, 348.460],
  ["TopMetal1", 982.920, 348.460],
  ["TopMetal1", 1020.540, 348.460],
  ["TopMetal1", 1058.160, 348.460],
  ["TopMetal1", 1095.780, 348.460],
  ["TopMetal1", 1133.400, 348.460],
  ["TopMetal1", 1171.020, 348.460],
  ["TopMetal1", 1208.640, 348.460],
  ["TopMetal1", 1246.260, 348.460],
  ["TopMetal1", 1283.880, 348.460],
  ["TopMetal1", 1321.500, 348.460],
  ["TopMetal1", 1359.120, 348.460],
  ["TopMetal1", 1396.740, 348.460],
  ["TopMetal1", 1434.360, 348.460],
  ["TopMetal1", 1471.980, 348.460],
  ["TopMetal1", 1509.600, 348.460],
  ["TopMetal1", 1547.220, 348.460],
  ["TopMetal1", 1584.840, 348.460],
  ["TopMetal1", 1622.460, 348.460],
  ["TopMetal1", 1660.080, 348.460],
  ["TopMetal1", 1697.700, 348.460],
  ["TopMetal1", 1735.320, 348.460],
  ["TopMetal1", 1772.940, 348.460],
  ["TopMetal1", 1810.560, 348.460],
  ["TopMetal1", 1848.180, 348.460],
  ["TopMetal1", 1885.800, 348.460],
  ["TopMetal1", 1923.420, 348.460],
  ["TopMetal1", 1961.040, 348.460],
  ["TopMetal1", 1998.660, 348.460],
  ["TopMetal1", 2036.280, 348.460],
  ["TopMetal1", 2073.900, 348.460],
  ["TopMetal1", 2111.520, 348.460],
  ["TopMetal1", 2149.140, 348.460],
  ["TopMetal1", 2186.760, 348.460],
  ["TopMetal1", 2224.380, 348.460],
  ["TopMetal1", 2262.000, 348.460],
  ["TopMetal1", 2299.620, 348.460],
  ["TopMetal1", 2337.240, 348.460],
  ["TopMetal1", 2374.860, 348.460],
  ["TopMetal1", 2412.480, 348.460],
  ["TopMetal1", 2450.100, 348.460],
  ["TopMetal1", 2487.720, 348.460],
  ["TopMetal1", 2525.340, 348.460],
  ["TopMetal1", 2562.960, 348.460],
  ["TopMetal1", 2600.580, 348.460],
  ["TopMetal1", 2638.200, 348.460],
  ["TopMetal1", 2675.820, 348.460],
  ["TopMetal1", 2713.440, 348.460],
  ["TopMetal1", 2751.060, 348.460],
  ["TopMetal1", 2788.680, 348.460],
  ["TopMetal1", 42.420, 398.460],
  ["TopMetal1", 80.040, 398.460],
  ["TopMetal1", 117.660, 398.460],
  ["TopMetal1", 155.280, 398.460],
  ["TopMetal1", 192.900, 398.460],
  ["TopMetal1", 230.520, 398.460],
  ["TopMetal1", 268.140, 398.460],
  ["TopMetal1", 305.760, 398.460],
  ["TopMetal1", 343.380, 398.460],
  ["TopMetal1", 381.000, 398.460],
  ["TopMetal1", 418.620, 398.460],
  ["TopMetal1", 456.240, 398.460],
  ["TopMetal1", 493.860, 398.460],
  ["TopMetal1", 531.480, 398.460],
  ["TopMetal1", 569.100, 398.460],
  ["TopMetal1", 606.720, 398.460],
  ["TopMetal1", 644.340, 398.460],
  ["TopMetal1", 681.960, 398.460],
  ["TopMetal1", 719.580, 398.460],
  ["TopMetal1", 757.200, 398.460],
  ["TopMetal1", 794.820, 398.460],
  ["TopMetal1", 832.440, 398.460],
  ["TopMetal1", 870.060, 398.460],
  ["TopMetal1", 907.680, 398.460],
  ["TopMetal1", 945.300, 398.460],
  ["TopMetal1", 982.920, 398.460],
  ["TopMetal1", 1020.540, 398.460],
  ["TopMetal1", 1058.160, 398.460],
  ["TopMetal1", 1095.780, 398.460],
  ["TopMetal1", 1133.400, 398.460],
  ["TopMetal1", 1171.020, 398.460],
  ["TopMetal1", 1208.640, 398.460],
  ["TopMetal1", 1246.260, 398.460],
  ["TopMetal1", 1283.880, 398.460],
  ["TopMetal1", 1321.500, 398.460],
  ["TopMetal1", 1359.120, 398.460],
  ["TopMetal1", 1396.740, 398.460],
  ["TopMetal1", 1434.360, 398.460],
  ["TopMetal1", 1471.980, 398.460],
  ["TopMetal1", 1509.600, 398.460],
  ["TopMetal1", 1547.220, 398.460],
  ["TopMetal1", 1584.840, 398.460],
  ["TopMetal1", 1622.460, 398.460],
  ["TopMetal1", 1660.080, 398.460],
  ["TopMetal1", 1697.700, 398.460],
  ["TopMetal1", 1735.320, 398.460],
  ["TopMetal1", 1772.940, 398.460],
  ["TopMetal1", 1810.560, 398.460],
  ["TopMetal1", 1848.180, 398.460],
  ["TopMetal1", 1885.800, 398.460],
  ["TopMetal1", 1923.420, 398.460],
  ["TopMetal1", 1961.040, 398.460],
  ["TopMetal1", 1998.660, 398.460],
  ["TopMetal1", 2036.280, 398.460],
  ["TopMetal1", 2073.900, 398.460],
  ["TopMetal1", 2111.520, 398.460],
  ["TopMetal1", 2149.140, 398.460],
  ["TopMetal1", 2186.760, 398.460],
  ["TopMetal1", 2224.380, 398.460],
  ["TopMetal1", 2262.000, 398.460],
  ["TopMetal1", 2299.620, 398.460],
  ["TopMetal1", 2337.240, 398.460],
  ["TopMetal1", 2374.860, 398.460],
  ["TopMetal1", 2412.480, 398.460],
  ["TopMetal1", 2450.100, 398.460],
  ["TopMetal1", 2487.720, 398.460],
  ["TopMetal1", 2525.340, 398.460],
  ["TopMetal1", 2562.960, 398.460],
  ["TopMetal1", 2600.580, 398.460],
  ["TopMetal1", 2638.200, 398.460],
  ["TopMetal1", 2675.820, 398.460],
  ["TopMetal1", 2713.440, 398.460],
  ["TopMetal1", 2751.060, 398.460],
  ["TopMetal1", 2788.680, 398.460],
]
sources.VSS = [
  ["TopMetal1", 23.610, 48.860],
  ["TopMetal1", 61.230, 48.860],
  ["TopMetal1", 98.850, 48.860],
  ["TopMetal1", 136.470, 48.860],
  ["TopMetal1", 174.090, 48.860],
  ["TopMetal1", 211.710, 48.860],
  ["TopMetal1", 249.330, 48.860],
  ["TopMetal1", 286.950, 48.860],
  ["TopMetal1", 324.570, 48.860],
  ["TopMetal1", 362.190, 48.860],
  ["TopMetal1", 399.810, 48.860],
  ["TopMetal1", 437.430, 48.860],
  ["TopMetal1", 475.050, 48.860],
  ["TopMetal1", 512.670, 48.860],
  ["TopMetal1", 550.290, 48.860],
  ["TopMetal1", 587.910, 48.860],
  ["TopMetal1", 625.530, 48.860],
  ["TopMetal1", 663.150, 48.860],
  ["TopMetal1", 700.770, 48.860],
  ["TopMetal1", 738.390, 48.860],
  ["TopMetal1", 776.010, 48.860],
  ["TopMetal1", 813.630, 48.860],
  ["TopMetal1", 851.250, 48.860],
  ["TopMetal1", 888.870, 48.860],
  ["TopMetal1", 926.490, 48.860],
  ["TopMetal1", 964.110, 48.860],
  ["TopMetal1", 1001.730, 48.860],
  ["TopMetal1", 1039.350, 48.860],
  ["TopMetal1", 1076.970, 48.860],
  ["TopMetal1", 1114.590, 48.860],
  ["TopMetal1", 1152.210, 48.860],
  ["TopMetal1", 1189.830, 48.860],
  ["TopMetal1", 1227.450, 48.860],
  ["TopMetal1", 1265.070, 48.860],
  ["TopMetal1", 1302.690, 48.860],
  ["TopMetal1", 1340.310, 48.860],
  ["TopMetal1", 1377.930, 48.860],
  ["TopMetal1", 1415.550, 48.860],
  ["TopMetal1", 1453.170, 48.860],
  ["TopMetal1", 1490.790, 48.860],
  ["TopMetal1", 1528.410, 48.860],
  ["TopMetal1", 1566.030, 48.860],
  ["TopMetal1", 1603.650, 48.860],
  ["TopMetal1", 1641.270, 48.860],
  ["TopMetal1", 1678.890, 48.860],
  ["TopMetal1", 1716.510, 48.860],
  ["TopMetal1", 1754.130, 48.860],
  ["TopMetal1", 1791.750, 48.860],
  ["TopMetal1", 1829.370, 48.860],
  ["TopMetal1", 1866.990, 48.860],
  ["TopMetal1", 1904.610, 48.860],
  ["TopMetal1", 1942.230, 48.860],
  ["TopMetal1", 1979.850, 48.860],
  ["TopMetal1", 2017.470, 48.860],
  ["TopMetal1", 2055.090, 48.860],
  ["TopMetal1", 2092.710, 48.860],
  ["TopMetal1", 2130.330, 48.860],
  ["TopMetal1", 2167.950, 48.860],
  ["TopMetal1", 2205.570, 48.860],
  ["TopMetal1", 2243.190, 48.860],
  ["TopMetal1", 2280.810, 48.860],
  ["TopMetal1", 2318.430, 48.860],
  ["TopMetal1", 2356.050, 48.860],
  ["TopMetal1", 2393.670, 48.860],
  ["TopMetal1", 2431.290, 48.860],
  ["TopMetal1", 2468.910, 48.860],
  ["TopMetal1", 2506.530, 48.860],
  ["TopMetal1", 2544.150, 48.860],
  ["TopMetal1", 2581.770, 48.860],
  ["TopMetal1", 2619.390, 48.860],
  ["TopMetal1", 2657.010, 48.860],
  ["TopMetal1", 2694.630, 48.860],
  ["TopMetal1", 2732.250, 48.860],
  ["TopMetal1", 2769.870, 48.860],
  ["TopMetal1", 2807.490, 48.860],
  ["TopMetal1", 23.610, 98.860],
  ["TopMetal1", 61.230, 98.860],
  ["TopMetal1", 98.850, 98.860],
  ["TopMetal1", 136.470, 98.860],
  ["TopMetal1", 174.090, 98.860],
  ["TopMetal1", 211.710, 98.860],
  ["TopMetal1", 249.330, 98.860],
  ["TopMetal1", 286.950, 98.860],
  ["TopMetal1", 324.570, 98.860],
  ["TopMetal1", 362.190, 98.860],
  ["TopMetal1", 399.810, 98.860],
  ["TopMetal1", 437.430, 98.860],
  ["TopMetal1", 475.050, 98.860],
  ["TopMetal1", 512.670, 98.860],
  ["TopMetal1", 550.290, 98.860],
  ["TopMetal1", 587.910, 98.860],
  ["TopMetal1", 625.530, 98.860],
  ["TopMetal1", 663.150, 98.860],
  ["TopMetal1", 700.770, 98.860],
  ["TopMetal1", 738.390, 98.860],
  ["TopMetal1", 776.010, 98.860],
  ["TopMetal1", 813.630, 98.860],
  ["TopMetal1", 851.250, 98.860],
  ["TopMetal1", 888.870, 98.860],
  ["TopMetal1", 926.490, 98.860],
  ["TopMetal1", 964.110, 98.860],
  ["TopMetal1", 1001.730, 98.860],
  ["TopMetal1", 1039.350, 98.860],
  ["TopMetal1", 1076.970, 98.860],
  ["TopMetal1", 1114.590, 98.860],
  ["TopMetal1", 1152.210, 98.860],
  ["TopMetal1", 1189.830, 98.860],
  ["TopMetal1", 1227.450, 98.860],
  ["TopMetal1", 1265.070, 98.860],
  ["TopMetal1", 1302.690, 98.860],
  ["TopMetal1", 1340.310, 98.860],
  ["TopMetal1", 1377.930, 98.860],
  ["TopMetal1", 1415.550, 98.860],
  ["TopMetal1", 1453.170, 98.860],
  ["TopMetal1", 1490.790, 98.860],
  ["TopMetal1", 1528.410, 98.860],
  ["TopMetal1", 1566.030, 98.860],
  ["TopMetal1", 1603.650, 98.860],
  ["TopMetal1", 1641.270, 98.860],
  ["TopMetal1", 1678.890, 98.860],
  ["TopMetal1", 1716.510, 98.860],
  ["TopMetal1", 1754.130, 98.860],
  ["TopMetal1", 1791.750, 98.860],
  ["TopMetal1", 1829.370, 98.860],
  ["TopMetal1", 1866.990, 98.860],
  ["TopMetal1", 1904.610, 98.860],
  ["TopMetal1", 1942.230, 98.860],
  ["TopMetal1", 1979.850, 98.860],
  ["TopMetal1", 2017.470, 98.860],
  ["TopMetal1", 2055.090, 98.860],
  ["TopMetal1", 2092.710, 98.860],
  ["TopMetal1", 2130.330, 98.860],
  ["TopMetal1", 2167.950, 98.860],
  ["TopMetal1", 2205.570, 98.860],
  ["TopMetal1", 2243.190, 98.860],
  ["TopMetal1", 2280.810, 98.860],
  ["TopMetal1", 2318.430, 98.860],
  ["TopMetal1", 2356.050, 98.860],
  ["TopMetal1", 2393.670, 98.860],
  ["TopMetal1", 2431.290, 98.860],
  ["TopMetal1", 2468.910, 98.860],
  ["TopMetal1", 2506.530, 98.860],
  ["TopMetal1", 2544.150, 98.860],
  ["TopMetal1", 2581.770, 98.860],
  ["TopMetal1", 2619.390, 98.860],
  ["TopMetal1", 2657.010, 98.860],
  ["TopMetal1", 2694.630, 98.860],
  ["TopMetal1", 2732.250, 98.860],
  ["TopMetal1", 2769.870, 98.860],
  ["TopMetal1", 2807.490, 98.860],
  ["TopMetal1", 23.610, 148.860],
  ["TopMetal1", 61.230, 148.860],
  ["TopMetal1", 98.850, 148.860],
  ["TopMetal1", 136.470, 148.860],
  ["TopMetal1", 174.090, 148.860],
  ["TopMetal1", 211.710, 148.860],
  ["TopMetal1", 249.330, 148.860],
  ["TopMetal1", 286.950, 148.860],
  ["TopMetal1", 324.570, 148.860],
  ["TopMetal1", 362.190, 148.860],
  ["TopMetal1", 399.810, 148.860],
  ["TopMetal1", 437.430, 148.860],
  ["TopMetal1", 475.050, 148.860],
  ["TopMetal1", 512.670, 148.860],
  ["TopMetal1", 550.290, 148.860],
  ["TopMetal1", 587.910, 148.860],
  ["TopMetal1", 625.530, 148.860],
  ["TopMetal1", 663.150, 148.860],
  ["TopMetal1", 700.770, 148.860],
  ["TopMetal1", 738.390, 148.860],
  ["TopMetal1", 776.010, 148.860],
  ["TopMetal1", 813.630, 148.860],
  ["TopMetal1", 851.250, 148.860],
  ["TopMetal1", 888.870, 148.860],
  ["TopMetal1", 926.490, 148.860],
  ["TopMetal1", 964.110, 148.860],
  ["TopMetal1", 1001.730, 148.860],
  ["TopMetal1", 1039.350, 148.860],
  ["TopMetal1", 1076.970, 148.860],
  ["TopMetal1", 1114.590, 148.860],
  ["TopMetal1", 1152.210, 148.860],
  ["TopMetal1", 1189.830, 148.860],
  ["TopMetal1", 1227.450, 148.860],
  ["TopMetal1", 1265.070, 148.860],
  ["TopMetal1", 1302.690, 148.860],
  ["TopMetal1", 1340.310, 148.860],
  ["TopMetal1", 1377.930, 148.860],
  ["TopMetal1", 1415.550, 148.860],
  ["TopMetal1", 1453.170, 148.860],
  ["TopMetal1", 1490.790, 148.860],
  ["TopMetal1", 1528.410, 148.860],
  ["TopMetal1", 1566.030, 148.860],
  ["TopMetal1", 1603.650, 148.860],
  ["TopMetal1", 1641.270, 148.860],
  ["TopMetal1", 1678.890, 148.860],
  ["TopMetal1", 1716.510, 148.860],
  ["TopMetal1", 1754.130, 148.860],
  ["TopMetal1", 1791.750, 148.860],
  ["TopMetal1", 1829.370, 148.860],
  ["TopMetal1", 1866.990, 148.860],
  ["TopMetal1", 1904.610, 148.860],
  ["TopMetal1", 1942.230, 148.860],
  ["TopMetal1", 1979.850, 148.860],
  ["TopMetal1", 2017.470, 148.860],
  ["TopMetal1", 2055.090, 148.860],
  ["TopMetal1", 2092.710, 148.860],
  ["TopMetal1", 2130.330, 148.860],
  ["TopMetal1", 2167.950, 148.860],
  ["TopMetal1", 2205.570, 148.860],
  ["TopMetal1", 2243.190, 148.860],
  ["TopMetal1", 2280.810, 148.860],
  ["TopMetal1", 2318.430, 148.860],
  ["TopMetal1", 2356.050, 148.860],
  ["TopMetal1", 2393.670, 148.860],
  ["TopMetal1", 2431.290, 148.860],
  ["TopMetal1", 2468.910, 148.860],
  ["TopMetal1", 2506.530, 148.860],
  ["TopMetal1", 2544.150, 148.860],
  ["TopMetal1", 2581.770, 148.860],
  ["TopMetal1", 2619.390, 148.860],
  ["TopMetal1", 2657.010, 148.860],
  ["TopMetal1", 2694.630, 148.860],
  ["TopMetal1", 2732.250, 148.860],
  ["TopMetal1", 2769.870, 148.860],
  ["TopMetal1", 2807.490, 148.860],
  ["TopMetal1", 23.610, 198.860],
  ["TopMetal1", 61.230, 198.860],
  ["TopMetal1", 98.850, 198.860],
  ["TopMetal1", 136.470, 198.860],
  ["TopMetal1", 174.090, 198.860],
  ["TopMetal1", 211.710, 198.860],
  ["TopMetal1", 249.330, 198.860],
  ["TopMetal1", 286.950, 198.860],
  ["TopMetal1", 324.570, 198.860],
  ["TopMetal1", 362.190, 198.860],
  ["TopMetal1", 399.810, 198.860],
  ["TopMetal1", 437.430, 198.860],
  ["TopMetal1", 475.050, 198.860],
  ["TopMetal1", 512.670, 198.860],
  ["TopMetal1", 550.290, 198.860],
  ["TopMetal1", 587.910, 198.860],
  ["TopMetal1", 625.530, 198.860],
  ["TopMetal1", 663.150, 198.860],
  ["TopMetal1", 700.770, 198.860],
  ["TopMetal1", 738.390, 198.860],
  ["TopMetal1", 776.010, 198.860],
  ["TopMetal1", 813.630, 198.860],
  ["TopMetal1", 851.250, 198.860],
  ["TopMetal1", 888.870, 198.860],
  ["TopMetal1", 926.490, 198.860],
  ["TopMetal1", 964.110, 198.860],
  ["TopMetal1", 1001.730, 198.860],
  ["TopMetal1", 1039.350, 198.860],
  ["TopMetal1", 1076.970, 198.860],
  ["TopMetal1", 1114.590, 198.860],
  ["TopMetal1", 1152.210, 198.860],
  ["TopMetal1", 1189.830, 198.860],
  ["TopMetal1", 1227.450, 198.860],
  ["TopMetal1", 1265.070, 198.860],
  ["TopMetal1", 1302.690, 198.860],
  ["TopMetal1", 1340.310, 198.860],
  ["TopMetal1", 1377.930, 198.860],
  ["TopMetal1", 1415.550, 198.860],
  ["TopMetal1", 1453.170, 198.860],
  ["TopMetal1", 1490.790, 198.860],
  ["TopMetal1", 1528.410, 198.860],
  ["TopMetal1", 1566.030, 198.860],
  ["TopMetal1", 1603.650, 198.860],
  ["TopMetal1", 1641.270, 198.860],
  ["TopMetal1", 1678.890, 198.860],
  ["TopMetal1", 1716.510, 198.860],
  ["TopMetal1", 1754.130, 198.860],
  ["TopMetal1", 1791.750, 198.860],
  ["TopMetal1", 1829.370, 198.860],
  ["TopMetal1", 1866.990, 198.860],
  ["TopMetal1", 1904.610, 198.860],
  ["TopMetal1", 1942.230, 198.860],
  ["TopMetal1", 1979.850, 198.860],
  ["TopMetal1", 2017.470, 198.860],
  ["TopMetal1", 2055.090, 198.860],
  ["TopMetal1", 2092.710, 198.860],
  ["TopMetal1", 2130.330, 198.860],
  ["TopMetal1", 2167.950, 198.860],
  ["TopMetal1", 2205.570, 198.860],
  ["TopMetal1", 2243.190, 198.860],
  ["TopMetal1", 2280.810, 198.860],
  ["TopMetal1", 2318.430, 198.860],
  ["TopMetal1", 2356.050, 198.860],
  ["TopMetal1", 2393.670, 198.860],
  ["TopMetal1", 2431.290, 198.860],
  ["TopMetal1", 2468.910, 198.860],
  ["TopMetal1", 2506.530, 198.860],
  ["TopMetal1", 2544.150, 198.860],
  ["TopMetal1", 2581.770, 198.860],
  ["TopMetal1", 2619.390, 198.860],
  ["TopMetal1", 2657.010, 198.860],
  ["TopMetal1", 2694.630, 198.860],
  ["TopMetal1", 2732.250, 198.860],
  ["TopMetal1", 2769.870, 198.860],
  ["TopMetal1", 2807.490, 198.860],
  ["TopMetal1", 23.610, 248.860],
  ["TopMetal1", 61.230, 248.860],
  ["TopMetal1", 98.850, 248.860],
  ["TopMetal1", 136.470, 248.860],
  ["TopMetal1", 174.090, 248.860],
  ["TopMetal1", 211.710, 248.860],
  ["TopMetal1", 249.330, 248.860],
  ["TopMetal1", 286.950, 248.860],
  ["TopMetal1", 324.570, 248.860],
  ["TopMetal1", 362.190, 248.860],
  ["TopMetal1", 399.810, 248.860],
  ["TopMetal1", 437.430, 248.860],
  ["TopMetal1", 475.050, 248.860],
  ["TopMetal1", 512.670, 248.860],
  ["TopMetal1", 550.290, 248.860],
  ["TopMetal1", 587.910, 248.860],
  ["TopMetal1", 625.530, 248.860],
  ["TopMetal1", 663.150, 248.860],
  ["TopMetal1", 700.770, 248.860],
  ["TopMetal1", 738.390, 248.860],
  ["TopMetal1", 776.010, 248.860],
  ["TopMetal1", 813.630, 248.860],
  ["TopMetal1", 851.250, 248.860],
  ["TopMetal1", 888.870, 248.860],
  ["TopMetal1", 926.490, 248.860],
  ["TopMetal1", 964.110, 248.860],
  ["TopMetal1", 1001.730, 248.860],
  ["TopMetal1", 1039.350, 248.860],
  ["TopMetal1", 1076.970, 248.860],
  ["TopMetal1", 1114.590, 248.860],
  ["TopMetal1", 1152.210, 248.860],
  ["TopMetal1", 1189.830, 248.860],
  ["TopMetal1", 1227.450, 248.860],
  ["TopMetal1", 1265.070, 248.860],
  ["TopMetal1", 1302.690, 248.860],
  ["TopMetal1", 1340.310, 248.860],
  ["TopMetal1", 1377.930, 248.860],
  ["TopMetal1", 1415.550, 248.860],
  ["TopMetal1", 1453.170, 248.860],
  ["TopMetal1", 1490.790, 248.860],
  ["TopMetal1", 1528.410, 248.860],
  ["TopMetal1", 1566.030, 248.860],
  ["TopMetal1", 1603.650, 248.860],
  ["TopMetal1", 1641.270, 248.860],
  ["TopMetal1", 1678.890, 248.860],
  ["TopMetal1", 1716.510, 248.860],
  ["TopMetal1", 1754.130, 248.860],
  ["TopMetal1", 1791.750, 248.860],
  ["TopMetal1", 1829.370, 248.860],
  ["TopMetal1", 1866.990, 248.860],
  ["TopMetal1", 1904.610, 248.860],
  ["TopMetal1", 1942.230, 248.860],
  ["TopMetal1", 1979.850, 248.860],
  ["TopMetal1", 2017.470, 248.860],
  ["TopMetal1", 2055.090, 248.860],
  ["TopMetal1", 2092.710, 248.860],
  ["TopMetal1", 2130.330, 248.860],
  ["TopMetal1", 2167.950, 248.860],
  ["TopMetal1", 2205.570, 248.860],
  ["TopMetal1", 2243.190, 248.860],
  ["TopMetal1", 2280.810, 248.860],
  ["TopMetal1", 2318.430, 248.860],
  ["TopMetal1", 2356.050, 248.860],
  ["TopMetal1", 2393.670, 248.860],
  ["TopMetal1", 2431.290, 248.860],
  ["TopMetal1", 2468.910, 248.860],
  ["TopMetal1", 2506.530, 248.860],
  ["TopMetal1", 2544.150, 248.860],
  ["TopMetal1", 2581.770, 248.860],
  ["TopMetal1", 2619.390, 248.860],
  ["TopMetal1", 2657.010, 248.860],
  ["TopMetal1", 2694.630, 248.860],
  ["TopMetal1", 2732.250, 248.860],
  ["TopMetal1", 2769.870, 248.860],
  ["TopMetal1", 2807.490, 248.860],
  ["TopMetal1", 23.610, 298.860],
  ["TopMetal1", 61.230, 298.860],
  ["TopMetal1", 98.850, 298.860],
  ["TopMetal1", 136.470, 298.860],
  ["TopMetal1", 174.090, 298.860],
  ["TopMetal1", 211.710, 298.860],
  ["TopMetal1", 249.330, 298.860],
  ["TopMetal1", 286.950, 298.860],
  ["TopMetal1", 324.570, 298.860],
  ["TopMetal1", 362.190, 298.860],
  ["TopMetal1", 399.810, 298.860],
  ["TopMetal1", 437.430, 298.860],
  ["TopMetal1", 475.050, 298.860],
  ["TopMetal1", 512.670, 298.860],
  ["TopMetal1", 550.290, 298.860],
  ["TopMetal1", 587.910, 298.860],
  ["TopMetal1", 625.530, 298.860],
  ["TopMetal1", 663.150, 298.860],
  ["TopMetal1", 700.770, 298.860],
  ["TopMetal1", 738.390, 298.860],
  ["TopMetal1", 776.010, 298.860],
  ["TopMetal1", 813.630, 298.860],
  ["TopMetal1", 851.250, 298.860],
  ["TopMetal1", 888.870, 298.860],
  ["TopMetal1", 926.490, 298.860],
  ["TopMetal1", 964.110, 298.860],
  ["TopMetal1", 1001.730, 298.860],
  ["TopMetal1", 1039.350, 298.860],
  ["TopMetal1", 1076.970, 298.860],
  ["TopMetal1", 1114.590, 298.860],
  ["TopMetal1", 1152.210, 298.860],
  ["TopMetal1", 1189.830, 298.860],
  ["TopMetal1", 1227.450, 298.860],
  ["TopMetal1", 1265.070, 298.860],
  ["TopMetal1", 1302.690, 298.860],
  ["TopMetal1", 1340.310, 298.860],
  ["TopMetal1", 1377.930, 298.860],
  ["TopMetal1", 1415.550, 298.860],
  ["TopMetal1", 1453.170, 298.860],
  ["TopMetal1", 1490.790, 298.860],
  ["TopMetal1", 1528.410, 298.860],
  ["TopMetal1", 1566.030, 298.860],
  ["TopMetal1", 1603.650, 298.860],
  ["TopMetal1", 1641.270, 298.860],
  ["TopMetal1", 1678.890, 298.860],
  ["TopMetal1", 1716.510, 298.860],
  ["TopMetal1", 1754.130, 298.860],
  ["TopMetal1", 1791.750, 298.860],
  ["TopMetal1", 1829.370, 298.860],
  ["TopMetal1", 1866.990, 298.860],
  ["TopMetal1", 1904.610, 298.860],
  ["TopMetal1", 1942.230, 298.860],
  ["TopMetal1", 1979.850, 298.860],
  ["TopMetal1", 2017.470, 298.860],
  ["TopMetal1", 2055.090, 298.860],
  ["TopMetal1", 2092.710, 298.860],
  ["TopMetal1", 2130.330, 298.860],
  ["TopMetal1", 2167.950, 298.860],
  ["TopMetal1", 2205.570, 298.860],
  ["TopMetal1", 2243.190, 298.860],
  ["TopMetal1", 2280.810, 298.860],
  ["TopMetal1", 2318.430, 298.860],
  ["TopMetal1", 2356.050, 298.860],
  ["TopMetal1", 2393.670, 298.860],
  ["TopMetal1", 2431.290, 298.860],
  ["TopMetal1", 2468.910, 298.860],
  ["TopMetal1", 2506.530, 298.860],
  ["TopMetal1", 2544.150, 298.860],
  ["TopMetal1", 2581.770, 298.860],
  ["TopMetal1", 2619.390, 298.860],
  ["TopMetal1", 2657.010, 298.860],
  ["TopMetal1", 2694.630, 298.860],
  ["TopMetal1", 2732.250, 298.860],
  ["TopMetal1", 2769.870, 298.860],
  ["TopMetal1", 2807.490, 298.860],
  ["TopMetal1", 23.610, 348.860],
  ["TopMetal1", 61.230, 348.860],
  ["TopMetal1", 98.850, 348.860],
  ["TopMetal1", 136.470, 348.860],
  ["TopMetal1", 174.090, 348.860],
  ["TopMetal1", 211.710, 348.860],
  ["TopMetal1", 249.330, 348.860],
  ["TopMetal1", 286.950, 348.860],
  ["TopMetal1", 324.570, 348.860],
  ["TopMetal1", 362.190, 348.860],
  ["TopMetal1", 399.810, 348.860],
  ["TopMetal1", 437.430, 348.860],
  ["TopMetal1", 475.050, 348.860],
  ["TopMetal1", 512.670, 348.860],
  ["TopMetal1", 550.290, 348.860],
  ["TopMetal1", 587.910, 348.860],
  ["TopMetal1", 625.530, 348.860],
  ["TopMetal1", 663.150, 348.860],
  ["TopMetal1", 700.770, 348.860],
  ["TopMetal1", 738.390, 348.860],
  ["TopMetal1", 776.010, 348.860],
  ["TopMetal1", 813.630, 348.860],
  ["TopMetal1", 851.250, 348.860],
  ["TopMetal1", 888.870, 348.860],
  ["TopMetal1", 926.490, 348.860],
  ["TopMetal1", 964.110, 348.860],
  ["TopMetal1", 1001.730, 348.860],
  ["TopMetal1", 1039.350, 348.860],
  ["TopMetal1", 1076.970, 348.860],
  ["TopMetal1", 1114.590, 348.860],
  ["TopMetal1", 1152.210, 348.860],
  ["TopMetal1", 1189.830, 348.860],
  ["TopMetal1", 1227.450, 348.860],
  ["TopMetal1", 1265.070, 348.860],
  ["TopMetal1", 1302.690, 348.860],
  ["TopMetal1", 1340.310, 348.860],
  ["TopMetal1", 1377.930, 348.860],
  ["TopMetal1", 1415.550, 348.860],
  ["TopMetal1", 1453.170, 348.860],
  ["TopMetal1", 1490.790, 348.860],
  ["TopMetal1", 1528.410, 348.860],
  ["TopMetal1", 1566.030, 348.860],
  ["TopMetal1", 1603.650, 348.860],
  ["TopMetal1", 1641.270, 348.860],
  ["TopMetal1", 1678.890, 348.860],
  ["TopMetal1", 1716.510, 348.860],
  ["TopMetal1", 1754.130, 348.860],
  ["TopMetal1", 1791.750, 348.860],
  ["TopMetal1", 1829.370, 348.860],
  ["TopMetal1", 1866.990, 348.860],
  ["TopMetal1", 1904.610, 348.860],
  ["TopMetal1", 1942.230, 348.860],
  ["TopMetal1", 1979.850, 348.860],
  ["TopMetal1", 2017.470, 348.860],
  ["TopMetal1", 2055.090, 348.860],
  ["TopMetal1", 2092.710, 348.860],
  ["TopMetal1", 2130.330, 348.860],
  ["TopMetal1", 2167.950, 348.860],
  ["TopMetal1", 2205.570, 348.860],
  ["TopMetal1", 2243.190, 348.860],
  ["TopMetal1", 2280.810, 348.860],
  ["TopMetal1", 2318.430, 348.860],
  ["TopMetal1", 2356.050, 348.860],
  ["TopMetal1", 2393.670, 348.860],
  ["TopMetal1", 2431.290, 348.860],
  ["TopMetal1", 2468.910, 348.860],
  ["TopMetal1", 2506.530, 348.860],
  ["TopMetal1", 2544.150, 348.860],
  ["TopMetal1", 2581.770, 348.860],
  ["TopMetal1", 2619.390, 348.860],
  ["TopMetal1", 2657.010, 348.860],
  ["TopMetal1", 2694.630, 348.860],
  ["TopMetal1", 2732.250, 348.860],
  ["TopMetal1", 2769.870, 348.860],
  ["TopMetal1", 2807.490, 348.860],
  ["TopMetal1", 23.610, 398.860],
  ["TopMetal1", 61.230, 398.860],
  ["TopMetal1", 98.850, 398.860],
  ["TopMetal1", 136.470, 398.860],
  ["TopMetal1", 174.090, 398.860],
  ["TopMetal1", 211.710, 398.860],
  ["TopMetal1", 249.330, 398.860],
  ["TopMetal1", 286.950, 398.860],
  ["TopMetal1", 324.570, 398.860],
  ["TopMetal1", 362.190, 398.860],
  ["TopMetal1", 399.810, 398.860],
  ["TopMetal1", 437.430, 398.860],
  ["TopMetal1", 475.050, 398.860],
  ["TopMetal1", 512.670, 398.860],
  ["TopMetal1", 550.290, 398.860],
  ["TopMetal1", 587.910, 398.860],
  ["TopMetal1", 625.530, 398.860],
  ["TopMetal1", 663.150, 398.860],
  ["TopMetal1", 700.770, 398.860],
  ["TopMetal1", 738.390, 398.860],
  ["TopMetal1", 776.010, 398.860],
  ["TopMetal1", 813.630, 398.860],
  ["TopMetal1", 851.250, 398.860],
  ["TopMetal1", 888.870, 398.860],
  ["TopMetal1", 926.490, 398.860],
  ["TopMetal1", 964.110, 398.860],
  ["TopMetal1", 1001.730, 398.860],
  ["TopMetal1", 1039.350, 398.860],
  ["TopMetal1", 1076.970, 398.860],
  ["TopMetal1", 1114.590, 398.860],
  ["TopMetal1", 1152.210, 398.860],
  ["TopMetal1", 1189.830, 398.860],
  ["TopMetal1", 1227.450, 398.860],
  ["TopMetal1", 1265.070, 398.860],
  ["TopMetal1", 1302.690, 398.860],
  ["TopMetal1", 1340.310, 398.860],
  ["TopMetal1", 1377.930, 398.860],
  ["TopMetal1", 1415.550, 398.860],
  ["TopMetal1", 1453.170, 398.860],
  ["TopMetal1", 1490.790, 398.860],
  ["TopMetal1", 1528.410, 398.860],
  ["TopMetal1", 1566.030, 398.860],
  ["TopMetal1", 1603.650, 398.860],
  ["TopMetal1", 1641.270, 398.860],
  ["TopMetal1", 1678.890, 398.860],
  ["TopMetal1", 1716.510, 398.860],
  ["TopMetal1", 1754.130, 398.860],
  ["TopMetal1", 1791.750, 398.860],
  ["TopMetal1", 1829.370, 398.860],
  ["TopMetal1", 1866.990, 398.860],
  ["TopMetal1", 1904.610, 398.860],
  ["TopMetal1", 1942.230, 398.860],
  ["TopMetal1", 1979.850, 398.860],
  ["TopMetal1", 2017.470, 398.860],
  ["TopMetal1", 2055.090, 398.860],
  ["TopMetal1", 2092.710, 398.860],
  ["TopMetal1", 2130.330, 398.860],
  ["TopMetal1", 2167.950, 398.860],
  ["TopMetal1", 2205.570, 398.860],
  ["TopMetal1", 2243.190, 398.860],
  ["TopMetal1", 2280.810, 398.860],
  ["TopMetal1", 2318.430, 398.860],
  ["TopMetal1", 2356.050, 398.860],
  ["TopMetal1", 2393.670, 398.860],
  ["TopMetal1", 2431.290, 398.860],
  ["TopMetal1", 2468.910, 398.860],
  ["TopMetal1", 2506.530, 398.860],
  ["TopMetal1", 2544.150, 398.860],
  ["TopMetal1", 2581.770, 398.860],
  ["TopMetal1", 2619.390, 398.860],
  ["TopMetal1", 2657.010, 398.860],
  ["TopMetal1", 2694.630, 398.860],
  ["TopMetal1", 2732.250, 398.860],
  ["TopMetal1", 2769.870, 398.860],
  ["TopMetal1", 2807.490, 398.860],
]
