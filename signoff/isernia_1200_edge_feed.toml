include = "signoff/isernia_1200.toml"

# static drop with the supply fed only where the chip's straps can meet the
# block's, at both ends of each M7 strap (north and south edges) and of each
# M6 strap. The M6 straps stop 3.1 um short of the west edge and 4.4 um short
# of the east edge, so their points assume the straps extended. The points are
# printed by scripts/supply_straps.py --sources from the routed DEF. The drop
# that signs the block off stays the one of isernia_1200.toml.
[power.sources]
VDD = [
  ["M6", 3.120, 3.216], ["M6", 178.091, 3.216], ["M6", 3.120, 8.592],
  ["M6", 178.091, 8.592], ["M6", 3.120, 13.968], ["M6", 178.091, 13.968],
  ["M6", 3.120, 19.344], ["M6", 178.091, 19.344], ["M6", 3.120, 24.720],
  ["M6", 178.091, 24.720], ["M6", 3.120, 30.096], ["M6", 178.091, 30.096],
  ["M6", 3.120, 35.472], ["M6", 178.091, 35.472], ["M6", 3.120, 40.848],
  ["M6", 178.091, 40.848], ["M6", 3.120, 46.224], ["M6", 178.091, 46.224],
  ["M6", 3.120, 51.600], ["M6", 178.091, 51.600], ["M6", 3.120, 56.976],
  ["M6", 178.091, 56.976], ["M6", 3.120, 62.352], ["M6", 178.091, 62.352],
  ["M6", 3.120, 67.728], ["M6", 178.091, 67.728], ["M6", 3.120, 73.104],
  ["M6", 178.091, 73.104], ["M6", 3.120, 78.480], ["M6", 178.091, 78.480],
  ["M6", 3.120, 83.856], ["M6", 178.091, 83.856], ["M6", 3.120, 89.232],
  ["M6", 178.091, 89.232], ["M6", 3.120, 94.608], ["M6", 178.091, 94.608],
  ["M6", 3.120, 99.984], ["M6", 178.091, 99.984], ["M6", 3.120, 105.360],
  ["M6", 178.091, 105.360], ["M6", 3.120, 110.736], ["M6", 178.091, 110.736],
  ["M6", 3.120, 116.112], ["M6", 178.091, 116.112], ["M6", 3.120, 121.488],
  ["M6", 178.091, 121.488], ["M6", 3.120, 126.864], ["M6", 178.091, 126.864],
  ["M6", 3.120, 132.240], ["M6", 178.091, 132.240], ["M6", 3.120, 137.616],
  ["M6", 178.091, 137.616], ["M6", 3.120, 142.992], ["M6", 178.091, 142.992],
  ["M7", 3.344, 0.000], ["M7", 3.344, 146.880], ["M7", 6.032, 0.000],
  ["M7", 6.032, 146.880], ["M7", 8.720, 0.000], ["M7", 8.720, 146.880],
  ["M7", 11.408, 0.000], ["M7", 11.408, 146.880], ["M7", 14.096, 0.000],
  ["M7", 14.096, 146.880], ["M7", 16.784, 0.000], ["M7", 16.784, 146.880],
  ["M7", 19.472, 0.000], ["M7", 19.472, 146.880], ["M7", 22.160, 0.000],
  ["M7", 22.160, 146.880], ["M7", 24.848, 0.000], ["M7", 24.848, 146.880],
  ["M7", 27.536, 0.000], ["M7", 27.536, 146.880], ["M7", 30.224, 0.000],
  ["M7", 30.224, 146.880], ["M7", 32.912, 0.000], ["M7", 32.912, 146.880],
  ["M7", 35.600, 0.000], ["M7", 35.600, 146.880], ["M7", 38.288, 0.000],
  ["M7", 38.288, 146.880], ["M7", 40.976, 0.000], ["M7", 40.976, 146.880],
  ["M7", 43.664, 0.000], ["M7", 43.664, 146.880], ["M7", 46.352, 0.000],
  ["M7", 46.352, 146.880], ["M7", 49.040, 0.000], ["M7", 49.040, 146.880],
  ["M7", 51.728, 0.000], ["M7", 51.728, 146.880], ["M7", 54.416, 0.000],
  ["M7", 54.416, 146.880], ["M7", 57.104, 0.000], ["M7", 57.104, 146.880],
  ["M7", 59.792, 0.000], ["M7", 59.792, 146.880], ["M7", 62.480, 0.000],
  ["M7", 62.480, 146.880], ["M7", 65.168, 0.000], ["M7", 65.168, 146.880],
  ["M7", 67.856, 0.000], ["M7", 67.856, 146.880], ["M7", 70.544, 0.000],
  ["M7", 70.544, 146.880], ["M7", 73.232, 0.000], ["M7", 73.232, 146.880],
  ["M7", 75.920, 0.000], ["M7", 75.920, 146.880], ["M7", 78.608, 0.000],
  ["M7", 78.608, 146.880], ["M7", 81.296, 0.000], ["M7", 81.296, 146.880],
  ["M7", 83.984, 0.000], ["M7", 83.984, 146.880], ["M7", 86.672, 0.000],
  ["M7", 86.672, 146.880], ["M7", 89.360, 0.000], ["M7", 89.360, 146.880],
  ["M7", 92.048, 0.000], ["M7", 92.048, 146.880], ["M7", 94.736, 0.000],
  ["M7", 94.736, 146.880], ["M7", 97.424, 0.000], ["M7", 97.424, 146.880],
  ["M7", 100.112, 0.000], ["M7", 100.112, 146.880], ["M7", 102.800, 0.000],
  ["M7", 102.800, 146.880], ["M7", 105.488, 0.000], ["M7", 105.488, 146.880],
  ["M7", 108.176, 0.000], ["M7", 108.176, 146.880], ["M7", 110.864, 0.000],
  ["M7", 110.864, 146.880], ["M7", 113.552, 0.000], ["M7", 113.552, 146.880],
  ["M7", 116.240, 0.000], ["M7", 116.240, 146.880], ["M7", 118.928, 0.000],
  ["M7", 118.928, 146.880], ["M7", 121.616, 0.000], ["M7", 121.616, 146.880],
  ["M7", 124.304, 0.000], ["M7", 124.304, 146.880], ["M7", 126.992, 0.000],
  ["M7", 126.992, 146.880], ["M7", 129.680, 0.000], ["M7", 129.680, 146.880],
  ["M7", 132.368, 0.000], ["M7", 132.368, 146.880], ["M7", 135.056, 0.000],
  ["M7", 135.056, 146.880], ["M7", 137.744, 0.000], ["M7", 137.744, 146.880],
  ["M7", 140.432, 0.000], ["M7", 140.432, 146.880], ["M7", 143.120, 0.000],
  ["M7", 143.120, 146.880], ["M7", 145.808, 0.000], ["M7", 145.808, 146.880],
  ["M7", 148.496, 0.000], ["M7", 148.496, 146.880], ["M7", 151.184, 0.000],
  ["M7", 151.184, 146.880], ["M7", 153.872, 0.000], ["M7", 153.872, 146.880],
  ["M7", 156.560, 0.000], ["M7", 156.560, 146.880], ["M7", 159.248, 0.000],
  ["M7", 159.248, 146.880], ["M7", 161.936, 0.000], ["M7", 161.936, 146.880],
  ["M7", 164.624, 0.000], ["M7", 164.624, 146.880], ["M7", 167.312, 0.000],
  ["M7", 167.312, 146.880], ["M7", 170.000, 0.000], ["M7", 170.000, 146.880],
  ["M7", 172.688, 0.000], ["M7", 172.688, 146.880], ["M7", 175.376, 0.000],
  ["M7", 175.376, 146.880], ["M7", 178.064, 0.000], ["M7", 178.064, 146.880],
]
VSS = [
  ["M6", 3.312, 3.600], ["M6", 178.155, 3.600], ["M6", 3.312, 8.976],
  ["M6", 178.155, 8.976], ["M6", 3.312, 14.352], ["M6", 178.155, 14.352],
  ["M6", 3.312, 19.728], ["M6", 178.155, 19.728], ["M6", 3.312, 25.104],
  ["M6", 178.155, 25.104], ["M6", 3.312, 30.480], ["M6", 178.155, 30.480],
  ["M6", 3.312, 35.856], ["M6", 178.155, 35.856], ["M6", 3.312, 41.232],
  ["M6", 178.155, 41.232], ["M6", 3.312, 46.608], ["M6", 178.155, 46.608],
  ["M6", 3.312, 51.984], ["M6", 178.155, 51.984], ["M6", 3.312, 57.360],
  ["M6", 178.155, 57.360], ["M6", 3.312, 62.736], ["M6", 178.155, 62.736],
  ["M6", 3.312, 68.112], ["M6", 178.155, 68.112], ["M6", 3.312, 73.488],
  ["M6", 178.155, 73.488], ["M6", 3.312, 78.864], ["M6", 178.155, 78.864],
  ["M6", 3.312, 84.240], ["M6", 178.155, 84.240], ["M6", 3.312, 89.616],
  ["M6", 178.155, 89.616], ["M6", 3.312, 94.992], ["M6", 178.155, 94.992],
  ["M6", 3.312, 100.368], ["M6", 178.155, 100.368], ["M6", 3.312, 105.744],
  ["M6", 178.155, 105.744], ["M6", 3.312, 111.120], ["M6", 178.155, 111.120],
  ["M6", 3.312, 116.496], ["M6", 178.155, 116.496], ["M6", 3.312, 121.872],
  ["M6", 178.155, 121.872], ["M6", 3.312, 127.248], ["M6", 178.155, 127.248],
  ["M6", 3.312, 132.624], ["M6", 178.155, 132.624], ["M6", 3.312, 138.000],
  ["M6", 178.155, 138.000], ["M6", 3.312, 143.376], ["M6", 178.155, 143.376],
  ["M7", 3.408, 0.000], ["M7", 3.408, 146.880], ["M7", 6.096, 0.000],
  ["M7", 6.096, 146.880], ["M7", 8.784, 0.000], ["M7", 8.784, 146.880],
  ["M7", 11.472, 0.000], ["M7", 11.472, 146.880], ["M7", 14.160, 0.000],
  ["M7", 14.160, 146.880], ["M7", 16.848, 0.000], ["M7", 16.848, 146.880],
  ["M7", 19.536, 0.000], ["M7", 19.536, 146.880], ["M7", 22.224, 0.000],
  ["M7", 22.224, 146.880], ["M7", 24.912, 0.000], ["M7", 24.912, 146.880],
  ["M7", 27.600, 0.000], ["M7", 27.600, 146.880], ["M7", 30.288, 0.000],
  ["M7", 30.288, 146.880], ["M7", 32.976, 0.000], ["M7", 32.976, 146.880],
  ["M7", 35.664, 0.000], ["M7", 35.664, 146.880], ["M7", 38.352, 0.000],
  ["M7", 38.352, 146.880], ["M7", 41.040, 0.000], ["M7", 41.040, 146.880],
  ["M7", 43.728, 0.000], ["M7", 43.728, 146.880], ["M7", 46.416, 0.000],
  ["M7", 46.416, 146.880], ["M7", 49.104, 0.000], ["M7", 49.104, 146.880],
  ["M7", 51.792, 0.000], ["M7", 51.792, 146.880], ["M7", 54.480, 0.000],
  ["M7", 54.480, 146.880], ["M7", 57.168, 0.000], ["M7", 57.168, 146.880],
  ["M7", 59.856, 0.000], ["M7", 59.856, 146.880], ["M7", 62.544, 0.000],
  ["M7", 62.544, 146.880], ["M7", 65.232, 0.000], ["M7", 65.232, 146.880],
  ["M7", 67.920, 0.000], ["M7", 67.920, 146.880], ["M7", 70.608, 0.000],
  ["M7", 70.608, 146.880], ["M7", 73.296, 0.000], ["M7", 73.296, 146.880],
  ["M7", 75.984, 0.000], ["M7", 75.984, 146.880], ["M7", 78.672, 0.000],
  ["M7", 78.672, 146.880], ["M7", 81.360, 0.000], ["M7", 81.360, 146.880],
  ["M7", 84.048, 0.000], ["M7", 84.048, 146.880], ["M7", 86.736, 0.000],
  ["M7", 86.736, 146.880], ["M7", 89.424, 0.000], ["M7", 89.424, 146.880],
  ["M7", 92.112, 0.000], ["M7", 92.112, 146.880], ["M7", 94.800, 0.000],
  ["M7", 94.800, 146.880], ["M7", 97.488, 0.000], ["M7", 97.488, 146.880],
  ["M7", 100.176, 0.000], ["M7", 100.176, 146.880], ["M7", 102.864, 0.000],
  ["M7", 102.864, 146.880], ["M7", 105.552, 0.000], ["M7", 105.552, 146.880],
  ["M7", 108.240, 0.000], ["M7", 108.240, 146.880], ["M7", 110.928, 0.000],
  ["M7", 110.928, 146.880], ["M7", 113.616, 0.000], ["M7", 113.616, 146.880],
  ["M7", 116.304, 0.000], ["M7", 116.304, 146.880], ["M7", 118.992, 0.000],
  ["M7", 118.992, 146.880], ["M7", 121.680, 0.000], ["M7", 121.680, 146.880],
  ["M7", 124.368, 0.000], ["M7", 124.368, 146.880], ["M7", 127.056, 0.000],
  ["M7", 127.056, 146.880], ["M7", 129.744, 0.000], ["M7", 129.744, 146.880],
  ["M7", 132.432, 0.000], ["M7", 132.432, 146.880], ["M7", 135.120, 0.000],
  ["M7", 135.120, 146.880], ["M7", 137.808, 0.000], ["M7", 137.808, 146.880],
  ["M7", 140.496, 0.000], ["M7", 140.496, 146.880], ["M7", 143.184, 0.000],
  ["M7", 143.184, 146.880], ["M7", 145.872, 0.000], ["M7", 145.872, 146.880],
  ["M7", 148.560, 0.000], ["M7", 148.560, 146.880], ["M7", 151.248, 0.000],
  ["M7", 151.248, 146.880], ["M7", 153.936, 0.000], ["M7", 153.936, 146.880],
  ["M7", 156.624, 0.000], ["M7", 156.624, 146.880], ["M7", 159.312, 0.000],
  ["M7", 159.312, 146.880], ["M7", 162.000, 0.000], ["M7", 162.000, 146.880],
  ["M7", 164.688, 0.000], ["M7", 164.688, 146.880], ["M7", 167.376, 0.000],
  ["M7", 167.376, 146.880], ["M7", 170.064, 0.000], ["M7", 170.064, 146.880],
  ["M7", 172.752, 0.000], ["M7", 172.752, 146.880], ["M7", 175.440, 0.000],
  ["M7", 175.440, 146.880], ["M7", 178.128, 0.000], ["M7", 178.128, 146.880],
]
