# outline and keep-out arithmetic for the partition and the top, all in um

ROW_HEIGHT := 0.27
SITE_WIDTH := 0.054

# partition outline (2:1) at 68% over the core less the notch
# The outline is frozen with the RTL: it follows from the placed cell area of the layout in
# runs/008 (5,177 um2 by the floorplan check), and the row count is rounded to the nearest row.
PORT_PLACED_AREA := 5177
PORT_UTILIZATION := 0.68
PORT_CORE_MARGIN := 1.08
NOTCH_WIDTH := 42
NOTCH_HEIGHT := 15

PORT_HEIGHT := $(shell awk 'BEGIN { \
  m = $(PORT_CORE_MARGIN); \
  k = $(PORT_PLACED_AREA) / $(PORT_UTILIZATION) + $(NOTCH_WIDTH) * ($(NOTCH_HEIGHT) - m); \
  h = (6 * m + sqrt(4 * m * m + 8 * k)) / 4; \
  rows = int((h - 2 * m) / $(ROW_HEIGHT) + 0.5); \
  printf "%.3f", rows * $(ROW_HEIGHT) + 2 * m }')
PORT_WIDTH := $(shell awk 'BEGIN { printf "%.3f", 2 * $(PORT_HEIGHT) }')

# top outline, 1.25 times as tall as wide, at 62% over the core less the keep-out
# Frozen with the RTL like the partition's: the top's own cells count with their placed area in
# runs/008 (6,881 um2 by the floorplan check, scan flops, port buffers and placement repair
# included). The core margin is counted, so the core itself meets the utilization.
TOP_PLACED_AREA := 6881
SRAM_COUNT := 16
SRAM_AREA := 702.24
TOP_UTILIZATION := 0.62
TOP_ASPECT := 1.25
TOP_CORE_MARGIN := 1.08
KEEPOUT_SIZE := 40
export KEEPOUT_X_SHARE := 0.4
# The west strip holds the lane input registers with their hold buffers, and every wire between
# them and the rest of the top runs along it to the channels, because the partitions close M1 to
# M6 over themselves. At 6 um the router left 1,545 violations, most of them in and around it.
export WEST_STRIP := 12

export TOP_WIDTH := $(shell awk 'BEGIN { \
  m = $(TOP_CORE_MARGIN); a = $(TOP_ASPECT); \
  cells = 4 * $(PORT_WIDTH) * $(PORT_HEIGHT) + $(SRAM_COUNT) * $(SRAM_AREA) + $(TOP_PLACED_AREA); \
  core = cells / $(TOP_UTILIZATION) + $(KEEPOUT_SIZE) * $(KEEPOUT_SIZE); \
  b = 2 * m * (a + 1); \
  printf "%.3f", (b + sqrt(b * b - 4 * a * (4 * m * m - core))) / (2 * a) }')

# notch in partition coordinates, under the keep-out and its 1 um halo
NOTCH_LLX := $(shell awk 'BEGIN { \
  x = $(KEEPOUT_X_SHARE) * $(TOP_WIDTH) - $(WEST_STRIP) - $(NOTCH_WIDTH) / 2; \
  printf "%.3f", int(x / $(SITE_WIDTH)) * $(SITE_WIDTH) }')
NOTCH_URX := $(shell awk 'BEGIN { \
  x = $(KEEPOUT_X_SHARE) * $(TOP_WIDTH) - $(WEST_STRIP) + $(NOTCH_WIDTH) / 2; \
  sites = int(x / $(SITE_WIDTH)); if (sites * $(SITE_WIDTH) < x - 1e-6) sites++; \
  printf "%.3f", sites * $(SITE_WIDTH) }')
NOTCH_LLY := $(shell awk 'BEGIN { \
  m = $(PORT_CORE_MARGIN); \
  rows = int(($(PORT_HEIGHT) - $(NOTCH_HEIGHT) - m) / $(ROW_HEIGHT)); \
  printf "%.3f", m + rows * $(ROW_HEIGHT) }')
NOTCH_URY := $(PORT_HEIGHT)
