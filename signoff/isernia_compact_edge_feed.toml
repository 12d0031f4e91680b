include = "signoff/isernia_compact.toml"

# static drop with the supply fed only where the chip's straps can meet the
# block's, at both ends of each M7 strap (north and south edges) and of each
# M6 strap, as for isernia (signoff/isernia_edge_feed.toml); M6 points at the
# present strap ends stand for straps carried to the outline. Generated: the
# points are printed by scripts/supply_straps.py --sources from the compact
# level's routed DEF. The drop that signs the level off stays the one of
# isernia_compact.toml.
[power.sources]
VDD = [
  ["M6", 3.120, 3.216], ["M6", 156.587, 3.216], ["M6", 3.120, 8.592],
  ["M6", 156.587, 8.592], ["M6", 3.120, 13.968], ["M6", 156.587, 13.968],
  ["M6", 3.120, 19.344], ["M6", 156.587, 19.344], ["M6", 3.120, 24.720],
  ["M6", 156.587, 24.720], ["M6", 3.120, 30.096], ["M6", 156.587, 30.096],
  ["M6", 3.120, 35.472], ["M6", 156.587, 35.472], ["M6", 3.120, 40.848],
  ["M6", 156.587, 40.848], ["M6", 3.120, 46.224], ["M6", 156.587, 46.224],
  ["M6", 3.120, 51.600], ["M6", 156.587, 51.600], ["M6", 3.120, 56.976],
  ["M6", 156.587, 56.976], ["M6", 3.120, 62.352], ["M6", 156.587, 62.352],
  ["M6", 3.120, 67.728], ["M6", 156.587, 67.728], ["M6", 3.120, 73.104],
  ["M6", 156.587, 73.104], ["M6", 3.120, 78.480], ["M6", 156.587, 78.480],
  ["M6", 3.120, 83.856], ["M6", 156.587, 83.856], ["M6", 3.120, 89.232],
  ["M6", 156.587, 89.232], ["M6", 3.120, 94.608], ["M6", 156.587, 94.608],
  ["M6", 3.120, 99.984], ["M6", 156.587, 99.984], ["M6", 3.120, 105.360],
  ["M6", 156.587, 105.360], ["M6", 3.120, 110.736], ["M6", 156.587, 110.736],
  ["M6", 3.120, 116.112], ["M6", 156.587, 116.112], ["M6", 3.120, 121.488],
  ["M6", 156.587, 121.488], ["M6", 3.120, 126.864], ["M6", 156.587, 126.864],
  ["M7", 3.344, 0.000], ["M7", 3.344, 129.600], ["M7", 6.032, 0.000],
  ["M7", 6.032, 129.600], ["M7", 8.720, 0.000], ["M7", 8.720, 129.600],
  ["M7", 11.408, 0.000], ["M7", 11.408, 129.600], ["M7", 14.096, 0.000],
  ["M7", 14.096, 129.600], ["M7", 16.784, 0.000], ["M7", 16.784, 129.600],
  ["M7", 19.472, 0.000], ["M7", 19.472, 129.600], ["M7", 22.160, 0.000],
  ["M7", 22.160, 129.600], ["M7", 24.848, 0.000], ["M7", 24.848, 129.600],
  ["M7", 27.536, 0.000], ["M7", 27.536, 129.600], ["M7", 30.224, 0.000],
  ["M7", 30.224, 129.600], ["M7", 32.912, 0.000], ["M7", 32.912, 129.600],
  ["M7", 35.600, 0.000], ["M7", 35.600, 129.600], ["M7", 38.288, 0.000],
  ["M7", 38.288, 129.600], ["M7", 40.976, 0.000], ["M7", 40.976, 129.600],
  ["M7", 43.664, 0.000], ["M7", 43.664, 129.600], ["M7", 46.352, 0.000],
  ["M7", 46.352, 129.600], ["M7", 49.040, 0.000], ["M7", 49.040, 129.600],
  ["M7", 51.728, 0.000], ["M7", 51.728, 129.600], ["M7", 54.416, 0.000],
  ["M7", 54.416, 129.600], ["M7", 57.104, 0.000], ["M7", 57.104, 129.600],
  ["M7", 59.792, 0.000], ["M7", 59.792, 129.600], ["M7", 62.480, 0.000],
  ["M7", 62.480, 129.600], ["M7", 65.168, 0.000], ["M7", 65.168, 129.600],
  ["M7", 67.856, 0.000], ["M7", 67.856, 129.600], ["M7", 70.544, 0.000],
  ["M7", 70.544, 129.600], ["M7", 73.232, 0.000], ["M7", 73.232, 129.600],
  ["M7", 75.920, 0.000], ["M7", 75.920, 129.600], ["M7", 78.608, 0.000],
  ["M7", 78.608, 129.600], ["M7", 81.296, 0.000], ["M7", 81.296, 129.600],
  ["M7", 83.984, 0.000], ["M7", 83.984, 129.600], ["M7", 86.672, 0.000],
  ["M7", 86.672, 129.600], ["M7", 89.360, 0.000], ["M7", 89.360, 129.600],
  ["M7", 92.048, 0.000], ["M7", 92.048, 129.600], ["M7", 94.736, 0.000],
  ["M7", 94.736, 129.600], ["M7", 97.424, 0.000], ["M7", 97.424, 129.600],
  ["M7", 100.112, 0.000], ["M7", 100.112, 129.600], ["M7", 102.800, 0.000],
  ["M7", 102.800, 129.600], ["M7", 105.488, 0.000], ["M7", 105.488, 129.600],
  ["M7", 108.176, 0.000], ["M7", 108.176, 129.600], ["M7", 110.864, 0.000],
  ["M7", 110.864, 129.600], ["M7", 113.552, 0.000], ["M7", 113.552, 129.600],
  ["M7", 116.240, 0.000], ["M7", 116.240, 129.600], ["M7", 118.928, 0.000],
  ["M7", 118.928, 129.600], ["M7", 121.616, 0.000], ["M7", 121.616, 129.600],
  ["M7", 124.304, 0.000], ["M7", 124.304, 129.600], ["M7", 126.992, 0.000],
  ["M7", 126.992, 129.600], ["M7", 129.680, 0.000], ["M7", 129.680, 129.600],
  ["M7", 132.368, 0.000], ["M7", 132.368, 129.600], ["M7", 135.056, 0.000],
  ["M7", 135.056, 129.600], ["M7", 137.744, 0.000], ["M7", 137.744, 129.600],
  ["M7", 140.432, 0.000], ["M7", 140.432, 129.600], ["M7", 143.120, 0.000],
  ["M7", 143.120, 129.600], ["M7", 145.808, 0.000], ["M7", 145.808, 129.600],
  ["M7", 148.496, 0.000], ["M7", 148.496, 129.600], ["M7", 151.184, 0.000],
  ["M7", 151.184, 129.600], ["M7", 153.872, 0.000], ["M7", 153.872, 129.600],
  ["M7", 156.560, 0.000], ["M7", 156.560, 129.600],
]
VSS = [
  ["M6", 3.312, 3.600], ["M6", 156.651, 3.600], ["M6", 3.312, 8.976],
  ["M6", 156.651, 8.976], ["M6", 3.312, 14.352], ["M6", 156.651, 14.352],
  ["M6", 3.312, 19.728], ["M6", 156.651, 19.728], ["M6", 3.312, 25.104],
  ["M6", 156.651, 25.104], ["M6", 3.312, 30.480], ["M6", 156.651, 30.480],
  ["M6", 3.312, 35.856], ["M6", 156.651, 35.856], ["M6", 3.312, 41.232],
  ["M6", 156.651, 41.232], ["M6", 3.312, 46.608], ["M6", 156.651, 46.608],
  ["M6", 3.312, 51.984], ["M6", 156.651, 51.984], ["M6", 3.312, 57.360],
  ["M6", 156.651, 57.360], ["M6", 3.312, 62.736], ["M6", 156.651, 62.736],
  ["M6", 3.312, 68.112], ["M6", 156.651, 68.112], ["M6", 3.312, 73.488],
  ["M6", 156.651, 73.488], ["M6", 3.312, 78.864], ["M6", 156.651, 78.864],
  ["M6", 3.312, 84.240], ["M6", 156.651, 84.240], ["M6", 3.312, 89.616],
  ["M6", 156.651, 89.616], ["M6", 3.312, 94.992], ["M6", 156.651, 94.992],
  ["M6", 3.312, 100.368], ["M6", 156.651, 100.368], ["M6", 3.312, 105.744],
  ["M6", 156.651, 105.744], ["M6", 3.312, 111.120], ["M6", 156.651, 111.120],
  ["M6", 3.312, 116.496], ["M6", 156.651, 116.496], ["M6", 3.312, 121.872],
  ["M6", 156.651, 121.872], ["M6", 3.312, 127.248], ["M6", 156.651, 127.248],
  ["M7", 3.408, 0.000], ["M7", 3.408, 129.600], ["M7", 6.096, 0.000],
  ["M7", 6.096, 129.600], ["M7", 8.784, 0.000], ["M7", 8.784, 129.600],
  ["M7", 11.472, 0.000], ["M7", 11.472, 129.600], ["M7", 14.160, 0.000],
  ["M7", 14.160, 129.600], ["M7", 16.848, 0.000], ["M7", 16.848, 129.600],
  ["M7", 19.536, 0.000], ["M7", 19.536, 129.600], ["M7", 22.224, 0.000],
  ["M7", 22.224, 129.600], ["M7", 24.912, 0.000], ["M7", 24.912, 129.600],
  ["M7", 27.600, 0.000], ["M7", 27.600, 129.600], ["M7", 30.288, 0.000],
  ["M7", 30.288, 129.600], ["M7", 32.976, 0.000], ["M7", 32.976, 129.600],
  ["M7", 35.664, 0.000], ["M7", 35.664, 129.600], ["M7", 38.352, 0.000],
  ["M7", 38.352, 129.600], ["M7", 41.040, 0.000], ["M7", 41.040, 129.600],
  ["M7", 43.728, 0.000], ["M7", 43.728, 129.600], ["M7", 46.416, 0.000],
  ["M7", 46.416, 129.600], ["M7", 49.104, 0.000], ["M7", 49.104, 129.600],
  ["M7", 51.792, 0.000], ["M7", 51.792, 129.600], ["M7", 54.480, 0.000],
  ["M7", 54.480, 129.600], ["M7", 57.168, 0.000], ["M7", 57.168, 129.600],
  ["M7", 59.856, 0.000], ["M7", 59.856, 129.600], ["M7", 62.544, 0.000],
  ["M7", 62.544, 129.600], ["M7", 65.232, 0.000], ["M7", 65.232, 129.600],
  ["M7", 67.920, 0.000], ["M7", 67.920, 129.600], ["M7", 70.608, 0.000],
  ["M7", 70.608, 129.600], ["M7", 73.296, 0.000], ["M7", 73.296, 129.600],
  ["M7", 75.984, 0.000], ["M7", 75.984, 129.600], ["M7", 78.672, 0.000],
  ["M7", 78.672, 129.600], ["M7", 81.360, 0.000], ["M7", 81.360, 129.600],
  ["M7", 84.048, 0.000], ["M7", 84.048, 129.600], ["M7", 86.736, 0.000],
  ["M7", 86.736, 129.600], ["M7", 89.424, 0.000], ["M7", 89.424, 129.600],
  ["M7", 92.112, 0.000], ["M7", 92.112, 129.600], ["M7", 94.800, 0.000],
  ["M7", 94.800, 129.600], ["M7", 97.488, 0.000], ["M7", 97.488, 129.600],
  ["M7", 100.176, 0.000], ["M7", 100.176, 129.600], ["M7", 102.864, 0.000],
  ["M7", 102.864, 129.600], ["M7", 105.552, 0.000], ["M7", 105.552, 129.600],
  ["M7", 108.240, 0.000], ["M7", 108.240, 129.600], ["M7", 110.928, 0.000],
  ["M7", 110.928, 129.600], ["M7", 113.616, 0.000], ["M7", 113.616, 129.600],
  ["M7", 116.304, 0.000], ["M7", 116.304, 129.600], ["M7", 118.992, 0.000],
  ["M7", 118.992, 129.600], ["M7", 121.680, 0.000], ["M7", 121.680, 129.600],
  ["M7", 124.368, 0.000], ["M7", 124.368, 129.600], ["M7", 127.056, 0.000],
  ["M7", 127.056, 129.600], ["M7", 129.744, 0.000], ["M7", 129.744, 129.600],
  ["M7", 132.432, 0.000], ["M7", 132.432, 129.600], ["M7", 135.120, 0.000],
  ["M7", 135.120, 129.600], ["M7", 137.808, 0.000], ["M7", 137.808, 129.600],
  ["M7", 140.496, 0.000], ["M7", 140.496, 129.600], ["M7", 143.184, 0.000],
  ["M7", 143.184, 129.600], ["M7", 145.872, 0.000], ["M7", 145.872, 129.600],
  ["M7", 148.560, 0.000], ["M7", 148.560, 129.600], ["M7", 151.248, 0.000],
  ["M7", 151.248, 129.600], ["M7", 153.936, 0.000], ["M7", 153.936, 129.600],
  ["M7", 156.624, 0.000], ["M7", 156.624, 129.600],
]
