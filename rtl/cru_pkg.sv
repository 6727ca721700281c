// Shared sizes and field positions of the cluster reconstruction unit.
package cru_pkg;

  // SIZING
  localparam int CLUSTER_ENTRIES = 6;         // open-cluster table, 6 to 12 allowed; see the first synthesis record

  // UNIT SHAPE
  localparam int BUSES = 32;
  localparam int PARTITIONS = 4;
  localparam int PARTITION_BUSES = 10;        // left guard, eight own buses, right guard
  localparam int PARTITION_COLUMNS = 18;      // 16 own columns and one guard column each side

  // HIT FIELDS
  localparam int HIT_BITS = 26;
  localparam int TIME_BITS = 12;
  localparam int ROW_BITS = 5;
  localparam int TOT_BITS = 8;
  localparam int COLUMN_BIT = 25;
  localparam int ROW_LSB = 20;
  localparam int TIME_LSB = 8;
  localparam int TOT_LSB = 0;

  // ENERGY AND SETTINGS
  localparam int ENERGY_BITS = 12;            // calibrated hit energy, saturating
  localparam int SUM_BITS = 16;               // cluster energy sum, saturating
  localparam int COUNT_BITS = 16;             // histogram count, saturating
  localparam int THRESHOLD_BITS = 15;
  localparam int WINDOW_BITS = 3;
  localparam int CALIBRATION_WORDS = 288;

  // SCAN
  localparam int PARTITION_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = 20;            // 16 through the partitions, 3 top core, 1 top link

endpackage
