include = "signoff/isernia_compact.toml"

# static drop with the supply fed only at both ends of each M7 strap, on the
# north and south edges, as for isernia (signoff/isernia_edge_feed_m7.toml).
# Generated: the points are printed by
# scripts/supply_straps.py --sources --layers M7 from the compact level's
# routed DEF. The drop that signs the level off stays the one of
# isernia_compact.toml.
[power.sources]
VDD = [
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
