# Written by scripts/bump_sources.py with its defaults (make eco/final/top_bumps.toml).
[power]
sources.VDD = [
  ["M9", 18.58, 10.6], ["M9", 18.58, 16.6], ["M9", 18.58, 22.6], ["M9", 23.58, 10.6], ["M9", 23.58, 16.6],
  ["M9", 23.58, 22.6], ["M9", 28.58, 10.6], ["M9", 28.58, 16.6], ["M9", 28.58, 22.6], ["M9", 18.58, 60.6],
  ["M9", 18.58, 66.6], ["M9", 18.58, 72.6], ["M9", 23.58, 60.6], ["M9", 23.58, 66.6], ["M9", 23.58, 72.6],
  ["M9", 28.58, 60.6], ["M9", 28.58, 66.6], ["M9", 28.58, 72.6], ["M9", 18.58, 110.6], ["M9", 18.58, 116.6],
  ["M9", 18.58, 122.6], ["M9", 23.58, 110.6], ["M9", 23.58, 116.6], ["M9", 23.58, 122.6], ["M9", 28.58, 110.6],
  ["M9", 28.58, 116.6], ["M9", 28.58, 122.6], ["M9", 18.58, 160.6], ["M9", 18.58, 166.6], ["M9", 18.58, 172.6],
  ["M9", 23.58, 160.6], ["M9", 23.58, 166.6], ["M9", 23.58, 172.6], ["M9", 28.58, 160.6], ["M9", 28.58, 166.6],
  ["M9", 28.58, 172.6], ["M9", 18.58, 210.6], ["M9", 18.58, 216.6], ["M9", 18.58, 222.6], ["M9", 23.58, 210.6],
  ["M9", 23.58, 216.6], ["M9", 23.58, 222.6], ["M9", 28.58, 210.6], ["M9", 28.58, 216.6], ["M9", 28.58, 222.6],
  ["M9", 18.58, 260.6], ["M9", 18.58, 266.6], ["M9", 18.58, 272.6], ["M9", 23.58, 260.6], ["M9", 23.58, 266.6],
  ["M9", 23.58, 272.6], ["M9", 28.58, 260.6], ["M9", 28.58, 266.6], ["M9", 28.58, 272.6], ["M9", 18.58, 310.6],
  ["M9", 18.58, 316.6], ["M9", 18.58, 322.6], ["M9", 23.58, 310.6], ["M9", 23.58, 316.6], ["M9", 23.58, 322.6],
  ["M9", 28.58, 310.6], ["M9", 28.58, 316.6], ["M9", 28.58, 322.6], ["M9", 18.58, 360.6], ["M9", 18.58, 366.6],
  ["M9", 18.58, 372.6], ["M9", 23.58, 360.6], ["M9", 23.58, 366.6], ["M9", 23.58, 372.6], ["M9", 28.58, 360.6],
  ["M9", 28.58, 366.6], ["M9", 28.58, 372.6], ["M9", 68.58, 10.6], ["M9", 68.58, 16.6], ["M9", 68.58, 22.6],
  ["M9", 73.58, 10.6], ["M9", 73.58, 16.6], ["M9", 73.58, 22.6], ["M9", 78.58, 10.6], ["M9", 78.58, 16.6],
  ["M9", 78.58, 22.6], ["M9", 68.58, 60.6], ["M9", 68.58, 66.6], ["M9", 68.58, 72.6], ["M9", 73.58, 60.6],
  ["M9", 73.58, 66.6], ["M9", 73.58, 72.6], ["M9", 78.58, 60.6], ["M9", 78.58, 66.6], ["M9", 78.58, 72.6],
  ["M9", 68.58, 110.6], ["M9", 68.58, 116.6], ["M9", 68.58, 122.6], ["M9", 73.58, 110.6], ["M9", 73.58, 116.6],
  ["M9", 73.58, 122.6], ["M9", 78.58, 110.6], ["M9", 78.58, 116.6], ["M9", 78.58, 122.6], ["M9", 68.58, 160.6],
  ["M9", 68.58, 166.6], ["M9", 68.58, 172.6], ["M9", 73.58, 160.6], ["M9", 73.58, 166.6], ["M9", 73.58, 172.6],
  ["M9", 78.58, 160.6], ["M9", 78.58, 166.6], ["M9", 78.58, 172.6], ["M9", 68.58, 210.6], ["M9", 68.58, 216.6],
  ["M9", 68.58, 222.6], ["M9", 73.58, 210.6], ["M9", 73.58, 216.6], ["M9", 73.58, 222.6], ["M9", 78.58, 210.6],
  ["M9", 78.58, 216.6], ["M9", 78.58, 222.6], ["M9", 68.58, 260.6], ["M9", 68.58, 266.6], ["M9", 68.58, 272.6],
  ["M9", 73.58, 260.6], ["M9", 73.58, 266.6], ["M9", 73.58, 272.6], ["M9", 78.58, 260.6], ["M9", 78.58, 266.6],
  ["M9", 78.58, 272.6], ["M9", 68.58, 310.6], ["M9", 68.58, 316.6], ["M9", 68.58, 322.6], ["M9", 73.58, 310.6],
  ["M9", 73.58, 316.6], ["M9", 73.58, 322.6], ["M9", 78.58, 310.6], ["M9", 78.58, 316.6], ["M9", 78.58, 322.6],
  ["M9", 68.58, 360.6], ["M9", 68.58, 366.6], ["M9", 68.58, 372.6], ["M9", 73.58, 360.6], ["M9", 73.58, 366.6],
  ["M9", 73.58, 372.6], ["M9", 78.58, 360.6], ["M9", 78.58, 366.6], ["M9", 78.58, 372.6], ["M9", 118.58, 10.6],
  ["M9", 118.58, 16.6], ["M9", 118.58, 22.6], ["M9", 123.58, 10.6], ["M9", 123.58, 16.6], ["M9", 123.58, 22.6],
  ["M9", 128.58, 10.6], ["M9", 128.58, 16.6], ["M9", 128.58, 22.6], ["M9", 118.58, 60.6], ["M9", 118.58, 66.6],
  ["M9", 118.58, 72.6], ["M9", 123.58, 60.6], ["M9", 123.58, 66.6], ["M9", 123.58, 72.6], ["M9", 128.58, 60.6],
  ["M9", 128.58, 66.6], ["M9", 128.58, 72.6], ["M9", 118.58, 110.6], ["M9", 118.58, 116.6], ["M9", 118.58, 122.6],
  ["M9", 123.58, 110.6], ["M9", 123.58, 116.6], ["M9", 123.58, 122.6], ["M9", 128.58, 110.6], ["M9", 128.58, 116.6],
  ["M9", 128.58, 122.6], ["M9", 118.58, 160.6], ["M9", 118.58, 166.6], ["M9", 118.58, 172.6], ["M9", 123.58, 160.6],
  ["M9", 123.58, 166.6], ["M9", 123.58, 172.6], ["M9", 128.58, 160.6], ["M9", 128.58, 166.6], ["M9", 128.58, 172.6],
  ["M9", 118.58, 210.6], ["M9", 118.58, 216.6], ["M9", 118.58, 222.6], ["M9", 123.58, 210.6], ["M9", 123.58, 216.6],
  ["M9", 123.58, 222.6], ["M9", 128.58, 210.6], ["M9", 128.58, 216.6], ["M9", 128.58, 222.6], ["M9", 118.58, 260.6],
  ["M9", 118.58, 266.6], ["M9", 118.58, 272.6], ["M9", 123.58, 260.6], ["M9", 123.58, 266.6], ["M9", 123.58, 272.6],
  ["M9", 128.58, 260.6], ["M9", 128.58, 266.6], ["M9", 128.58, 272.6], ["M9", 118.58, 310.6], ["M9", 118.58, 316.6],
  ["M9", 118.58, 322.6], ["M9", 123.58, 310.6], ["M9", 123.58, 316.6], ["M9", 123.58, 322.6], ["M9", 128.58, 310.6],
  ["M9", 128.58, 316.6], ["M9", 128.58, 322.6], ["M9", 118.58, 360.6], ["M9", 118.58, 366.6], ["M9", 118.58, 372.6],
  ["M9", 123.58, 360.6], ["M9", 123.58, 366.6], ["M9", 123.58, 372.6], ["M9", 128.58, 360.6], ["M9", 128.58, 366.6],
  ["M9", 128.58, 372.6], ["M9", 168.58, 10.6], ["M9", 168.58, 16.6], ["M9", 168.58, 22.6], ["M9", 173.58, 10.6],
  ["M9", 173.58, 16.6], ["M9", 173.58, 22.6], ["M9", 178.58, 10.6], ["M9", 178.58, 16.6], ["M9", 178.58, 22.6],
  ["M9", 168.58, 60.6], ["M9", 168.58, 66.6], ["M9", 168.58, 72.6], ["M9", 173.58, 60.6], ["M9", 173.58, 66.6],
  ["M9", 173.58, 72.6], ["M9", 178.58, 60.6], ["M9", 178.58, 66.6], ["M9", 178.58, 72.6], ["M9", 168.58, 110.6],
  ["M9", 168.58, 116.6], ["M9", 168.58, 122.6], ["M9", 173.58, 110.6], ["M9", 173.58, 116.6], ["M9", 173.58, 122.6],
  ["M9", 178.58, 110.6], ["M9", 178.58, 116.6], ["M9", 178.58, 122.6], ["M9", 168.58, 160.6], ["M9", 168.58, 166.6],
  ["M9", 168.58, 172.6], ["M9", 173.58, 160.6], ["M9", 173.58, 166.6], ["M9", 173.58, 172.6], ["M9", 178.58, 160.6],
  ["M9", 178.58, 166.6], ["M9", 178.58, 172.6], ["M9", 168.58, 210.6], ["M9", 168.58, 216.6], ["M9", 168.58, 222.6],
  ["M9", 173.58, 210.6], ["M9", 173.58, 216.6], ["M9", 173.58, 222.6], ["M9", 178.58, 210.6], ["M9", 178.58, 216.6],
  ["M9", 178.58, 222.6], ["M9", 168.58, 260.6], ["M9", 168.58, 266.6], ["M9", 168.58, 272.6], ["M9", 173.58, 260.6],
  ["M9", 173.58, 266.6], ["M9", 173.58, 272.6], ["M9", 178.58, 260.6], ["M9", 178.58, 266.6], ["M9", 178.58, 272.6],
  ["M9", 168.58, 310.6], ["M9", 168.58, 316.6], ["M9", 168.58, 322.6], ["M9", 173.58, 310.6], ["M9", 173.58, 316.6],
  ["M9", 173.58, 322.6], ["M9", 178.58, 310.6], ["M9", 178.58, 316.6], ["M9", 178.58, 322.6], ["M9", 168.58, 360.6],
  ["M9", 168.58, 366.6], ["M9", 168.58, 372.6], ["M9", 173.58, 360.6], ["M9", 173.58, 366.6], ["M9", 173.58, 372.6],
  ["M9", 178.58, 360.6], ["M9", 178.58, 366.6], ["M9", 178.58, 372.6], ["M9", 218.58, 10.6], ["M9", 218.58, 16.6],
  ["M9", 218.58, 22.6], ["M9", 223.58, 10.6], ["M9", 223.58, 16.6], ["M9", 223.58, 22.6], ["M9", 228.58, 10.6],
  ["M9", 228.58, 16.6], ["M9", 228.58, 22.6], ["M9", 218.58, 60.6], ["M9", 218.58, 66.6], ["M9", 218.58, 72.6],
  ["M9", 223.58, 60.6], ["M9", 223.58, 66.6], ["M9", 223.58, 72.6], ["M9", 228.58, 60.6], ["M9", 228.58, 66.6],
  ["M9", 228.58, 72.6], ["M9", 218.58, 110.6], ["M9", 218.58, 116.6], ["M9", 218.58, 122.6], ["M9", 223.58, 110.6],
  ["M9", 223.58, 116.6], ["M9", 223.58, 122.6], ["M9", 228.58, 110.6], ["M9", 228.58, 116.6], ["M9", 228.58, 122.6],
  ["M9", 218.58, 160.6], ["M9", 218.58, 166.6], ["M9", 218.58, 172.6], ["M9", 223.58, 160.6], ["M9", 223.58, 166.6],
  ["M9", 223.58, 172.6], ["M9", 228.58, 160.6], ["M9", 228.58, 166.6], ["M9", 228.58, 172.6], ["M9", 218.58, 210.6],
  ["M9", 218.58, 216.6], ["M9", 218.58, 222.6], ["M9", 223.58, 210.6], ["M9", 223.58, 216.6], ["M9", 223.58, 222.6],
  ["M9", 228.58, 210.6], ["M9", 228.58, 216.6], ["M9", 228.58, 222.6], ["M9", 218.58, 260.6], ["M9", 218.58, 266.6],
  ["M9", 218.58, 272.6], ["M9", 223.58, 260.6], ["M9", 223.58, 266.6], ["M9", 223.58, 272.6], ["M9", 228.58, 260.6],
  ["M9", 228.58, 266.6], ["M9", 228.58, 272.6], ["M9", 218.58, 310.6], ["M9", 218.58, 316.6], ["M9", 218.58, 322.6],
  ["M9", 223.58, 310.6], ["M9", 223.58, 316.6], ["M9", 223.58, 322.6], ["M9", 228.58, 310.6], ["M9", 228.58, 316.6],
  ["M9", 228.58, 322.6], ["M9", 218.58, 360.6], ["M9", 218.58, 366.6], ["M9", 218.58, 372.6], ["M9", 223.58, 360.6],
  ["M9", 223.58, 366.6], ["M9", 223.58, 372.6], ["M9", 228.58, 360.6], ["M9", 228.58, 366.6], ["M9", 228.58, 372.6]
]
sources.VSS = [
  ["M9", 46.08, 35.6], ["M9", 46.08, 41.6], ["M9", 46.08, 47.6], ["M9", 51.08, 35.6], ["M9", 51.08, 41.6],
  ["M9", 51.08, 47.6], ["M9", 56.08, 35.6], ["M9", 56.08, 41.6], ["M9", 56.08, 47.6], ["M9", 46.08, 85.6],
  ["M9", 46.08, 91.6], ["M9", 46.08, 97.6], ["M9", 51.08, 85.6], ["M9", 51.08, 91.6], ["M9", 51.08, 97.6],
  ["M9", 56.08, 85.6], ["M9", 56.08, 91.6], ["M9", 56.08, 97.6], ["M9", 46.08, 135.6], ["M9", 46.08, 141.6],
  ["M9", 46.08, 147.6], ["M9", 51.08, 135.6], ["M9", 51.08, 141.6], ["M9", 51.08, 147.6], ["M9", 56.08, 135.6],
  ["M9", 56.08, 141.6], ["M9", 56.08, 147.6], ["M9", 46.08, 185.6], ["M9", 46.08, 191.6], ["M9", 46.08, 197.6],
  ["M9", 51.08, 185.6], ["M9", 51.08, 191.6], ["M9", 51.08, 197.6], ["M9", 56.08, 185.6], ["M9", 56.08, 191.6],
  ["M9", 56.08, 197.6], ["M9", 46.08, 235.6], ["M9", 46.08, 241.6], ["M9", 46.08, 247.6], ["M9", 51.08, 235.6],
  ["M9", 51.08, 241.6], ["M9", 51.08, 247.6], ["M9", 56.08, 235.6], ["M9", 56.08, 241.6], ["M9", 56.08, 247.6],
  ["M9", 46.08, 285.6], ["M9", 46.08, 291.6], ["M9", 46.08, 297.6], ["M9", 51.08, 285.6], ["M9", 51.08, 291.6],
  ["M9", 51.08, 297.6], ["M9", 56.08, 285.6], ["M9", 56.08, 291.6], ["M9", 56.08, 297.6], ["M9", 46.08, 335.6],
  ["M9", 46.08, 341.6], ["M9", 46.08, 347.6], ["M9", 51.08, 335.6], ["M9", 51.08, 341.6], ["M9", 51.08, 347.6],
  ["M9", 56.08, 335.6], ["M9", 56.08, 341.6], ["M9", 56.08, 347.6], ["M9", 96.08, 35.6], ["M9", 96.08, 41.6],
  ["M9", 96.08, 47.6], ["M9", 101.08, 35.6], ["M9", 101.08, 41.6], ["M9", 101.08, 47.6], ["M9", 106.08, 35.6],
  ["M9", 106.08, 41.6], ["M9", 106.08, 47.6], ["M9", 96.08, 85.6], ["M9", 96.08, 91.6], ["M9", 96.08, 97.6],
  ["M9", 101.08, 85.6], ["M9", 101.08, 91.6], ["M9", 101.08, 97.6], ["M9", 106.08, 85.6], ["M9", 106.08, 91.6],
  ["M9", 106.08, 97.6], ["M9", 96.08, 135.6], ["M9", 96.08, 141.6], ["M9", 96.08, 147.6], ["M9", 101.08, 135.6],
  ["M9", 101.08, 141.6], ["M9", 101.08, 147.6], ["M9", 106.08, 135.6], ["M9", 106.08, 141.6], ["M9", 106.08, 147.6],
  ["M9", 96.08, 185.6], ["M9", 96.08, 191.6], ["M9", 96.08, 197.6], ["M9", 101.08, 185.6], ["M9", 101.08, 191.6],
  ["M9", 101.08, 197.6], ["M9", 106.08, 185.6], ["M9", 106.08, 191.6], ["M9", 106.08, 197.6], ["M9", 96.08, 235.6],
  ["M9", 96.08, 241.6], ["M9", 96.08, 247.6], ["M9", 101.08, 235.6], ["M9", 101.08, 241.6], ["M9", 101.08, 247.6],
  ["M9", 106.08, 235.6], ["M9", 106.08, 241.6], ["M9", 106.08, 247.6], ["M9", 96.08, 285.6], ["M9", 96.08, 291.6],
  ["M9", 96.08, 297.6], ["M9", 101.08, 285.6], ["M9", 101.08, 291.6], ["M9", 101.08, 297.6], ["M9", 106.08, 285.6],
  ["M9", 106.08, 291.6], ["M9", 106.08, 297.6], ["M9", 96.08, 335.6], ["M9", 96.08, 341.6], ["M9", 96.08, 347.6],
  ["M9", 101.08, 335.6], ["M9", 101.08, 341.6], ["M9", 101.08, 347.6], ["M9", 106.08, 335.6], ["M9", 106.08, 341.6],
  ["M9", 106.08, 347.6], ["M9", 146.08, 35.6], ["M9", 146.08, 41.6], ["M9", 146.08, 47.6], ["M9", 151.08, 35.6],
  ["M9", 151.08, 41.6], ["M9", 151.08, 47.6], ["M9", 156.08, 35.6], ["M9", 156.08, 41.6], ["M9", 156.08, 47.6],
  ["M9", 146.08, 85.6], ["M9", 146.08, 91.6], ["M9", 146.08, 97.6], ["M9", 151.08, 85.6], ["M9", 151.08, 91.6],
  ["M9", 151.08, 97.6], ["M9", 156.08, 85.6], ["M9", 156.08, 91.6], ["M9", 156.08, 97.6], ["M9", 146.08, 135.6],
  ["M9", 146.08, 141.6], ["M9", 146.08, 147.6], ["M9", 151.08, 135.6], ["M9", 151.08, 141.6], ["M9", 151.08, 147.6],
  ["M9", 156.08, 135.6], ["M9", 156.08, 141.6], ["M9", 156.08, 147.6], ["M9", 146.08, 185.6], ["M9", 146.08, 191.6],
  ["M9", 146.08, 197.6], ["M9", 151.08, 185.6], ["M9", 151.08, 191.6], ["M9", 151.08, 197.6], ["M9", 156.08, 185.6],
  ["M9", 156.08, 191.6], ["M9", 156.08, 197.6], ["M9", 146.08, 235.6], ["M9", 146.08, 241.6], ["M9", 146.08, 247.6],
  ["M9", 151.08, 235.6], ["M9", 151.08, 241.6], ["M9", 151.08, 247.6], ["M9", 156.08, 235.6], ["M9", 156.08, 241.6],
  ["M9", 156.08, 247.6], ["M9", 146.08, 285.6], ["M9", 146.08, 291.6], ["M9", 146.08, 297.6], ["M9", 151.08, 285.6],
  ["M9", 151.08, 291.6], ["M9", 151.08, 297.6], ["M9", 156.08, 285.6], ["M9", 156.08, 291.6], ["M9", 156.08, 297.6],
  ["M9", 146.08, 335.6], ["M9", 146.08, 341.6], ["M9", 146.08, 347.6], ["M9", 151.08, 335.6], ["M9", 151.08, 341.6],
  ["M9", 151.08, 347.6], ["M9", 156.08, 335.6], ["M9", 156.08, 341.6], ["M9", 156.08, 347.6], ["M9", 196.08, 35.6],
  ["M9", 196.08, 41.6], ["M9", 196.08, 47.6], ["M9", 201.08, 35.6], ["M9", 201.08, 41.6], ["M9", 201.08, 47.6],
  ["M9", 206.08, 35.6], ["M9", 206.08, 41.6], ["M9", 206.08, 47.6], ["M9", 196.08, 85.6], ["M9", 196.08, 91.6],
  ["M9", 196.08, 97.6], ["M9", 201.08, 85.6], ["M9", 201.08, 91.6], ["M9", 201.08, 97.6], ["M9", 206.08, 85.6],
  ["M9", 206.08, 91.6], ["M9", 206.08, 97.6], ["M9", 196.08, 135.6], ["M9", 196.08, 141.6], ["M9", 196.08, 147.6],
  ["M9", 201.08, 135.6], ["M9", 201.08, 141.6], ["M9", 201.08, 147.6], ["M9", 206.08, 135.6], ["M9", 206.08, 141.6],
  ["M9", 206.08, 147.6], ["M9", 196.08, 185.6], ["M9", 196.08, 191.6], ["M9", 196.08, 197.6], ["M9", 201.08, 185.6],
  ["M9", 201.08, 191.6], ["M9", 201.08, 197.6], ["M9", 206.08, 185.6], ["M9", 206.08, 191.6], ["M9", 206.08, 197.6],
  ["M9", 196.08, 235.6], ["M9", 196.08, 241.6], ["M9", 196.08, 247.6], ["M9", 201.08, 235.6], ["M9", 201.08, 241.6],
  ["M9", 201.08, 247.6], ["M9", 206.08, 235.6], ["M9", 206.08, 241.6], ["M9", 206.08, 247.6], ["M9", 196.08, 285.6],
  ["M9", 196.08, 291.6], ["M9", 196.08, 297.6], ["M9", 201.08, 285.6], ["M9", 201.08, 291.6], ["M9", 201.08, 297.6],
  ["M9", 206.08, 285.6], ["M9", 206.08, 291.6], ["M9", 206.08, 297.6], ["M9", 196.08, 335.6], ["M9", 196.08, 341.6],
  ["M9", 196.08, 347.6], ["M9", 201.08, 335.6], ["M9", 201.08, 341.6], ["M9", 201.08, 347.6], ["M9", 206.08, 335.6],
  ["M9", 206.08, 341.6], ["M9", 206.08, 347.6]
]
