// Channel-select filter size and default taps.
package chsel_pkg;

  // Any multiple of 8 from 32 to 64.
  localparam int CHSEL_TAPS = 32;

  // DEFAULT TAPS
  // Each table is the Kaiser-windowed sinc of the filter's own length, so a change of
  // CHSEL_TAPS keeps a unity-gain default without further edits.
  function automatic logic signed [15:0] chsel_default_tap(input int taps, input logic [5:0] k);
    logic signed [15:0] table_32 [32];
    logic signed [15:0] table_40 [40];
    logic signed [15:0] table_48 [48];
    logic signed [15:0] table_56 [56];
    logic signed [15:0] table_64 [64];
    table_32 = '{
      -16'sd19, -16'sd82, -16'sd174, -16'sd278, -16'sd367, -16'sd402, -16'sd343, -16'sd152,
      16'sd192, 16'sd690, 16'sd1317, 16'sd2020, 16'sd2726, 16'sd3354, 16'sd3825, 16'sd4076,
      16'sd4078, 16'sd3825, 16'sd3354, 16'sd2726, 16'sd2020, 16'sd1317, 16'sd690, 16'sd192,
      -16'sd152, -16'sd343, -16'sd402, -16'sd367, -16'sd278, -16'sd174, -16'sd82, -16'sd19
    };
    table_40 = '{
      16'sd78, 16'sd91, 16'sd81, 16'sd37, -16'sd47, -16'sd165, -16'sd303, -16'sd436,
      -16'sd527, -16'sd538, -16'sd432, -16'sd182, 16'sd220, 16'sd765, 16'sd1418, 16'sd2124,
      16'sd2815, 16'sd3418, 16'sd3864, 16'sd4105, 16'sd4101, 16'sd3864, 16'sd3418, 16'sd2815,
      16'sd2124, 16'sd1418, 16'sd765, 16'sd220, -16'sd182, -16'sd432, -16'sd538, -16'sd527,
      -16'sd436, -16'sd303, -16'sd165, -16'sd47, 16'sd37, 16'sd81, 16'sd91, 16'sd78
    };
    table_48 = '{
      16'sd13, 16'sd47, 16'sd90, 16'sd133, 16'sd163, 16'sd168, 16'sd134, 16'sd56,
      -16'sd66, -16'sd221, -16'sd386, -16'sd531, -16'sd618, -16'sd611, -16'sd477, -16'sd197,
      16'sd233, 16'sd793, 16'sd1449, 16'sd2144, 16'sd2815, 16'sd3393, 16'sd3817, 16'sd4044,
      16'sd4042, 16'sd3817, 16'sd3393, 16'sd2815, 16'sd2144, 16'sd1449, 16'sd793, 16'sd233,
      -16'sd197, -16'sd477, -16'sd611, -16'sd618, -16'sd531, -16'sd386, -16'sd221, -16'sd66,
      16'sd56, 16'sd134, 16'sd168, 16'sd163, 16'sd133, 16'sd90, 16'sd47, 16'sd13
    };
    table_56 = '{
      -16'sd55, -16'sd58, -16'sd48, -16'sd21, 16'sd25, 16'sd83, 16'sd147, 16'sd202,
      16'sd234, 16'sd229, 16'sd176, 16'sd71, -16'sd81, -16'sd262, -16'sd446, -16'sd600,
      -16'sd684, -16'sd664, -16'sd510, -16'sd207, 16'sd243, 16'sd819, 16'sd1482, 16'sd2178,
      16'sd2843, 16'sd3412, 16'sd3829, 16'sd4045, 16'sd4049, 16'sd3829, 16'sd3412, 16'sd2843,
      16'sd2178, 16'sd1482, 16'sd819, 16'sd243, -16'sd207, -16'sd510, -16'sd664, -16'sd684,
      -16'sd600, -16'sd446, -16'sd262, -16'sd81, 16'sd71, 16'sd176, 16'sd229, 16'sd234,
      16'sd202, 16'sd147, 16'sd83, 16'sd25, -16'sd21, -16'sd48, -16'sd58, -16'sd55
    };
    table_64 = '{
      -16'sd10, -16'sd33, -16'sd60, -16'sd85, -16'sd100, -16'sd99, -16'sd77, -16'sd31,
      16'sd35, 16'sd115, 16'sd194, 16'sd259, 16'sd292, 16'sd278, 16'sd208, 16'sd82,
      -16'sd92, -16'sd293, -16'sd493, -16'sd653, -16'sd737, -16'sd707, -16'sd538, -16'sd217,
      16'sd252, 16'sd844, 16'sd1518, 16'sd2221, 16'sd2888, 16'sd3458, 16'sd3873, 16'sd4092,
      16'sd4092, 16'sd3873, 16'sd3458, 16'sd2888, 16'sd2221, 16'sd1518, 16'sd844, 16'sd252,
      -16'sd217, -16'sd538, -16'sd707, -16'sd737, -16'sd653, -16'sd493, -16'sd293, -16'sd92,
      16'sd82, 16'sd208, 16'sd278, 16'sd292, 16'sd259, 16'sd194, 16'sd115, 16'sd35,
      -16'sd31, -16'sd77, -16'sd99, -16'sd100, -16'sd85, -16'sd60, -16'sd33, -16'sd10
    };
    case (taps)
      32: return table_32[k[4:0]];
      40: return table_40[k];
      56: return table_56[k];
      64: return table_64[k];
      default: return table_48[k];
    endcase
  endfunction

endpackage
