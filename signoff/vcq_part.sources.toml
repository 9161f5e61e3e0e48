# M6 to M7 via sites under the top level's M7 straps, one net every 10.0 um, in um from the partition's origin
[power.sources]
VDD = [
  ["M6", 2.500, 1.977],
  ["M6", 2.500, 7.377],
  ["M6", 2.500, 12.777],
  ["M6", 2.500, 18.177],
  ["M6", 2.500, 23.577],
  ["M6", 2.500, 28.977],
  ["M6", 2.500, 34.377],
  ["M6", 2.500, 39.777],
  ["M6", 2.500, 45.177],
  ["M6", 2.500, 50.577],
  ["M6", 2.500, 55.977],
  ["M6", 2.500, 61.377],
  ["M6", 2.500, 66.777],
  ["M6", 2.500, 72.177],
  ["M6", 2.500, 77.577],
  ["M6", 2.500, 82.977],
  ["M6", 2.500, 88.377],
  ["M6", 2.500, 93.777],
  ["M6", 2.500, 99.177],
  ["M6", 2.500, 104.577],
  ["M6", 2.500, 109.977],
  ["M6", 2.500, 115.377],
  ["M6", 2.500, 120.777],
  ["M6", 2.500, 126.177],
  ["M6", 2.500, 131.577],
  ["M6", 2.500, 136.977],
  ["M6", 2.500, 142.377],
  ["M6", 12.500, 1.977],
  ["M6", 12.500, 7.377],
  ["M6", 12.500, 12.777],
  ["M6", 12.500, 18.177],
  ["M6", 12.500, 23.577],
  ["M6", 12.500, 28.977],
  ["M6", 12.500, 34.377],
  ["M6", 12.500, 39.777],
  ["M6", 12.500, 45.177],
  ["M6", 12.500, 50.577],
  ["M6", 12.500, 55.977],
  ["M6", 12.500, 61.377],
  ["M6", 12.500, 66.777],
  ["M6", 12.500, 72.177],
  ["M6", 12.500, 77.577],
  ["M6", 12.500, 82.977],
  ["M6", 12.500, 88.377],
  ["M6", 12.500, 93.777],
  ["M6", 12.500, 99.177],
  ["M6", 12.500, 104.577],
  ["M6", 12.500, 109.977],
  ["M6", 12.500, 115.377],
  ["M6", 12.500, 120.777],
  ["M6", 12.500, 126.177],
  ["M6", 12.500, 131.577],
  ["M6", 12.500, 136.977],
  ["M6", 12.500, 142.377],
  ["M6", 22.500, 1.977],
  ["M6", 22.500, 7.377],
  ["M6", 22.500, 12.777],
  ["M6", 22.500, 18.177],
  ["M6", 22.500, 23.577],
  ["M6", 22.500, 28.977],
  ["M6", 22.500, 34.377],
  ["M6", 22.500, 39.777],
  ["M6", 22.500, 45.177],
  ["M6", 22.500, 50.577],
  ["M6", 22.500, 55.977],
  ["M6", 22.500, 61.377],
  ["M6", 22.500, 66.777],
  ["M6", 22.500, 72.177],
  ["M6", 22.500, 77.577],
  ["M6", 22.500, 82.977],
  ["M6", 22.500, 88.377],
  ["M6", 22.500, 93.777],
  ["M6", 22.500, 99.177],
  ["M6", 22.500, 104.577],
  ["M6", 22.500, 109.977],
  ["M6", 22.500, 115.377],
  ["M6", 22.500, 120.777],
  ["M6", 22.500, 126.177],
  ["M6", 22.500, 131.577],
  ["M6", 22.500, 136.977],
  ["M6", 22.500, 142.377],
  ["M6", 32.500, 1.977],
  ["M6", 32.500, 7.377],
  ["M6", 32.500, 12.777],
  ["M6", 32.500, 18.177],
  ["M6", 32.500, 23.577],
  ["M6", 32.500, 28.977],
  ["M6", 32.500, 34.377],
  ["M6", 32.500, 39.777],
  ["M6", 32.500, 45.177],
  ["M6", 32.500, 50.577],
  ["M6", 32.500, 55.977],
  ["M6", 32.500, 61.377],
  ["M6", 32.500, 66.777],
  ["M6", 32.500, 72.177],
  ["M6", 32.500, 77.577],
  ["M6", 32.500, 82.977],
  ["M6", 32.500, 88.377],
  ["M6", 32.500, 93.777],
  ["M6", 32.500, 99.177],
  ["M6", 32.500, 104.577],
  ["M6", 32.500, 109.977],
  ["M6", 32.500, 115.377],
  ["M6", 32.500, 120.777],
  ["M6", 32.500, 126.177],
  ["M6", 32.500, 131.577],
  ["M6", 32.500, 136.977],
  ["M6", 32.500, 142.377],
  ["M6", 42.500, 1.977],
  ["M6", 42.500, 7.377],
  ["M6", 42.500, 12.777],
  ["M6", 42.500, 18.177],
  ["M6", 42.500, 23.577],
  ["M6", 42.500, 28.977],
  ["M6", 42.500, 34.377],
  ["M6", 42.500, 39.777],
  ["M6", 42.500, 45.177],
  ["M6", 42.500, 50.577],
  ["M6", 42.500, 55.977],
  ["M6", 42.500, 61.377],
  ["M6", 42.500, 66.777],
  ["M6", 42.500, 72.177],
  ["M6", 42.500, 77.577],
  ["M6", 42.500, 82.977],
  ["M6", 42.500, 88.377],
  ["M6", 42.500, 93.777],
  ["M6", 42.500, 99.177],
  ["M6", 42.500, 104.577],
  ["M6", 42.500, 109.977],
  ["M6", 42.500, 115.377],
  ["M6", 42.500, 120.777],
  ["M6", 42.500, 126.177],
  ["M6", 42.500, 131.577],
  ["M6", 42.500, 136.977],
  ["M6", 42.500, 142.377],
  ["M6", 52.500, 1.977],
  ["M6", 52.500, 7.377],
  ["M6", 52.500, 12.777],
  ["M6", 52.500, 18.177],
  ["M6", 52.500, 23.577],
  ["M6", 52.500, 28.977],
  ["M6", 52.500, 34.377],
  ["M6", 52.500, 39.777],
  ["M6", 52.500, 45.177],
  ["M6", 52.500, 50.577],
  ["M6", 52.500, 55.977],
  ["M6", 52.500, 61.377],
  ["M6", 52.500, 66.777],
  ["M6", 52.500, 72.177],
  ["M6", 52.500, 77.577],
  ["M6", 52.500, 82.977],
  ["M6", 52.500, 88.377],
  ["M6", 52.500, 93.777],
  ["M6", 52.500, 99.177],
  ["M6", 52.500, 104.577],
  ["M6", 52.500, 109.977],
  ["M6", 52.500, 115.377],
  ["M6", 52.500, 120.777],
  ["M6", 52.500, 126.177],
  ["M6", 52.500, 131.577],
  ["M6", 52.500, 136.977],
  ["M6", 52.500, 142.377],
  ["M6", 62.500, 1.977],
  ["M6", 62.500, 7.377],
  ["M6", 62.500, 12.777],
  ["M6", 62.500, 18.177],
  ["M6", 62.500, 23.577],
  ["M6", 62.500, 28.977],
  ["M6", 62.500, 34.377],
  ["M6", 62.500, 39.777],
  ["M6", 62.500, 45.177],
  ["M6", 62.500, 50.577],
  ["M6", 62.500, 55.977],
  ["M6", 62.500, 61.377],
  ["M6", 62.500, 66.777],
  ["M6", 62.500, 72.177],
  ["M6", 62.500, 77.577],
  ["M6", 62.500, 82.977],
  ["M6", 62.500, 88.377],
  ["M6", 62.500, 93.777],
  ["M6", 62.500, 99.177],
  ["M6", 62.500, 104.577],
  ["M6", 62.500, 109.977],
  ["M6", 62.500, 115.377],
  ["M6", 62.500, 120.777],
  ["M6", 62.500, 126.177],
  ["M6", 62.500, 131.577],
  ["M6", 62.500, 136.977],
  ["M6", 62.500, 142.377],
  ["M6", 72.500, 1.977],
  ["M6", 72.500, 7.377],
  ["M6", 72.500, 12.777],
  ["M6", 72.500, 18.177],
  ["M6", 72.500, 23.577],
  ["M6", 72.500, 28.977],
  ["M6", 72.500, 34.377],
  ["M6", 72.500, 39.777],
  ["M6", 72.500, 45.177],
  ["M6", 72.500, 50.577],
  ["M6", 72.500, 55.977],
  ["M6", 72.500, 61.377],
  ["M6", 72.500, 66.777],
  ["M6", 72.500, 72.177],
  ["M6", 72.500, 77.577],
  ["M6", 72.500, 82.977],
  ["M6", 72.500, 88.377],
  ["M6", 72.500, 93.777],
  ["M6", 72.500, 99.177],
  ["M6", 72.500, 104.577],
  ["M6", 72.500, 109.977],
  ["M6", 72.500, 115.377],
  ["M6", 72.500, 120.777],
  ["M6", 72.500, 126.177],
  ["M6", 72.500, 131.577],
  ["M6", 72.500, 136.977],
  ["M6", 72.500, 142.377],
  ["M6", 82.500, 1.977],
  ["M6", 82.500, 7.377],
  ["M6", 82.500, 12.777],
  ["M6", 82.500, 18.177],
  ["M6", 82.500, 23.577],
  ["M6", 82.500, 28.977],
  ["M6", 82.500, 34.377],
  ["M6", 82.500, 39.777],
  ["M6", 82.500, 45.177],
  ["M6", 82.500, 50.577],
  ["M6", 82.500, 55.977],
  ["M6", 82.500, 61.377],
  ["M6", 82.500, 66.777],
  ["M6", 82.500, 72.177],
  ["M6", 82.500, 77.577],
  ["M6", 82.500, 82.977],
  ["M6", 82.500, 88.377],
  ["M6", 82.500, 93.777],
  ["M6", 82.500, 99.177],
  ["M6", 82.500, 104.577],
  ["M6", 82.500, 109.977],
  ["M6", 82.500, 115.377],
  ["M6", 82.500, 120.777],
  ["M6", 82.500, 126.177],
  ["M6", 82.500, 131.577],
  ["M6", 82.500, 136.977],
  ["M6", 82.500, 142.377],
  ["M6", 92.500, 1.977],
  ["M6", 92.500, 7.377],
  ["M6", 92.500, 12.777],
  ["M6", 92.500, 18.177],
  ["M6", 92.500, 23.577],
  ["M6", 92.500, 28.977],
  ["M6", 92.500, 34.377],
  ["M6", 92.500, 39.777],
  ["M6", 92.500, 45.177],
  ["M6", 92.500, 50.577],
  ["M6", 92.500, 55.977],
  ["M6", 92.500, 61.377],
  ["M6", 92.500, 66.777],
  ["M6", 92.500, 72.177],
  ["M6", 92.500, 77.577],
  ["M6", 92.500, 82.977],
  ["M6", 92.500, 88.377],
  ["M6", 92.500, 93.777],
  ["M6", 92.500, 99.177],
  ["M6", 92.500, 104.577],
  ["M6", 92.500, 109.977],
  ["M6", 92.500, 115.377],
  ["M6", 92.500, 120.777],
  ["M6", 92.500, 126.177],
  ["M6", 92.500, 131.577],
  ["M6", 92.500, 136.977],
  ["M6", 92.500, 142.377],
  ["M6", 102.500, 1.977],
  ["M6", 102.500, 7.377],
  ["M6", 102.500, 12.777],
  ["M6", 102.500, 18.177],
  ["M6", 102.500, 23.577],
  ["M6", 102.500, 28.977],
  ["M6", 102.500, 34.377],
  ["M6", 102.500, 39.777],
  ["M6", 102.500, 45.177],
  ["M6", 102.500, 50.577],
  ["M6", 102.500, 55.977],
  ["M6", 102.500, 61.377],
  ["M6", 102.500, 66.777],
  ["M6", 102.500, 72.177],
  ["M6", 102.500, 77.577],
  ["M6", 102.500, 82.977],
  ["M6", 102.500, 88.377],
  ["M6", 102.500, 93.777],
  ["M6", 102.500, 99.177],
  ["M6", 102.500, 104.577],
  ["M6", 102.500, 109.977],
  ["M6", 102.500, 115.377],
  ["M6", 102.500, 120.777],
  ["M6", 102.500, 126.177],
  ["M6", 102.500, 131.577],
  ["M6", 102.500, 136.977],
  ["M6", 102.500, 142.377],
  ["M6", 112.500, 1.977],
  ["M6", 112.500, 7.377],
  ["M6", 112.500, 12.777],
  ["M6", 112.500, 18.177],
  ["M6", 112.500, 23.577],
  ["M6", 112.500, 28.977],
  ["M6", 112.500, 34.377],
  ["M6", 112.500, 39.777],
  ["M6", 112.500, 45.177],
  ["M6", 112.500, 50.577],
  ["M6", 112.500, 55.977],
  ["M6", 112.500, 61.377],
  ["M6", 112.500, 66.777],
  ["M6", 112.500, 72.177],
  ["M6", 112.500, 77.577],
  ["M6", 112.500, 82.977],
  ["M6", 112.500, 88.377],
  ["M6", 112.500, 93.777],
  ["M6", 112.500, 99.177],
  ["M6", 112.500, 104.577],
  ["M6", 112.500, 109.977],
  ["M6", 112.500, 115.377],
  ["M6", 112.500, 120.777],
  ["M6", 112.500, 126.177],
  ["M6", 112.500, 131.577],
  ["M6", 112.500, 136.977],
  ["M6", 112.500, 142.377],
  ["M6", 122.500, 1.977],
  ["M6", 122.500, 7.377],
  ["M6", 122.500, 12.777],
  ["M6", 122.500, 18.177],
  ["M6", 122.500, 23.577],
  ["M6", 122.500, 28.977],
  ["M6", 122.500, 34.377],
  ["M6", 122.500, 39.777],
  ["M6", 122.500, 45.177],
  ["M6", 122.500, 50.577],
  ["M6", 122.500, 55.977],
  ["M6", 122.500, 61.377],
  ["M6", 122.500, 66.777],
  ["M6", 122.500, 72.177],
  ["M6", 122.500, 77.577],
  ["M6", 122.500, 82.977],
  ["M6", 122.500, 88.377],
  ["M6", 122.500, 93.777],
  ["M6", 122.500, 99.177],
  ["M6", 122.500, 104.577],
  ["M6", 122.500, 109.977],
  ["M6", 122.500, 115.377],
  ["M6", 122.500, 120.777],
  ["M6", 122.500, 126.177],
  ["M6", 122.500, 131.577],
  ["M6", 122.500, 136.977],
  ["M6", 122.500, 142.377],
  ["M6", 132.500, 1.977],
  ["M6", 132.500, 7.377],
  ["M6", 132.500, 12.777],
  ["M6", 132.500, 18.177],
  ["M6", 132.500, 23.577],
  ["M6", 132.500, 28.977],
  ["M6", 132.500, 34.377],
  ["M6", 132.500, 39.777],
  ["M6", 132.500, 45.177],
  ["M6", 132.500, 50.577],
  ["M6", 132.500, 55.977],
  ["M6", 132.500, 61.377],
  ["M6", 132.500, 66.777],
  ["M6", 132.500, 72.177],
  ["M6", 132.500, 77.577],
  ["M6", 132.500, 82.977],
  ["M6", 132.500, 88.377],
  ["M6", 132.500, 93.777],
  ["M6", 132.500, 99.177],
  ["M6", 132.500, 104.577],
  ["M6", 132.500, 109.977],
  ["M6", 132.500, 115.377],
  ["M6", 132.500, 120.777],
  ["M6", 132.500, 126.177],
  ["M6", 132.500, 131.577],
  ["M6", 132.500, 136.977],
  ["M6", 132.500, 142.377],
  ["M6", 142.500, 1.977],
  ["M6", 142.500, 7.377],
  ["M6", 142.500, 12.777],
  ["M6", 142.500, 18.177],
  ["M6", 142.500, 23.577],
  ["M6", 142.500, 28.977],
  ["M6", 142.500, 34.377],
  ["M6", 142.500, 39.777],
  ["M6", 142.500, 45.177],
  ["M6", 142.500, 50.577],
  ["M6", 142.500, 55.977],
  ["M6", 142.500, 61.377],
  ["M6", 142.500, 66.777],
  ["M6", 142.500, 72.177],
  ["M6", 142.500, 77.577],
  ["M6", 142.500, 82.977],
  ["M6", 142.500, 88.377],
  ["M6", 142.500, 93.777],
  ["M6", 142.500, 99.177],
  ["M6", 142.500, 104.577],
  ["M6", 142.500, 109.977],
  ["M6", 142.500, 115.377],
  ["M6", 142.500, 120.777],
  ["M6", 142.500, 126.177],
  ["M6", 142.500, 131.577],
  ["M6", 142.500, 136.977],
  ["M6", 142.500, 142.377],
  ["M6", 152.500, 1.977],
  ["M6", 152.500, 7.377],
  ["M6", 152.500, 12.777],
  ["M6", 152.500, 18.177],
  ["M6", 152.500, 23.577],
  ["M6", 152.500, 28.977],
  ["M6", 152.500, 34.377],
  ["M6", 152.500, 39.777],
  ["M6", 152.500, 45.177],
  ["M6", 152.500, 50.577],
  ["M6", 152.500, 55.977],
  ["M6", 152.500, 61.377],
  ["M6", 152.500, 66.777],
  ["M6", 152.500, 72.177],
  ["M6", 152.500, 77.577],
  ["M6", 152.500, 82.977],
  ["M6", 152.500, 88.377],
  ["M6", 152.500, 93.777],
  ["M6", 152.500, 99.177],
  ["M6", 152.500, 104.577],
  ["M6", 152.500, 109.977],
  ["M6", 152.500, 115.377],
  ["M6", 152.500, 120.777],
  ["M6", 152.500, 126.177],
  ["M6", 152.500, 131.577],
  ["M6", 152.500, 136.977],
  ["M6", 152.500, 142.377],
  ["M6", 162.500, 1.977],
  ["M6", 162.500, 7.377],
  ["M6", 162.500, 12.777],
  ["M6", 162.500, 18.177],
  ["M6", 162.500, 23.577],
  ["M6", 162.500, 28.977],
  ["M6", 162.500, 34.377],
  ["M6", 162.500, 39.777],
  ["M6", 162.500, 45.177],
  ["M6", 162.500, 50.577],
  ["M6", 162.500, 55.977],
  ["M6", 162.500, 61.377],
  ["M6", 162.500, 66.777],
  ["M6", 162.500, 72.177],
  ["M6", 162.500, 77.577],
  ["M6", 162.500, 82.977],
  ["M6", 162.500, 88.377],
  ["M6", 162.500, 93.777],
  ["M6", 162.500, 99.177],
  ["M6", 162.500, 104.577],
  ["M6", 162.500, 109.977],
  ["M6", 162.500, 115.377],
  ["M6", 162.500, 120.777],
  ["M6", 162.500, 126.177],
  ["M6", 162.500, 131.577],
  ["M6", 162.500, 136.977],
  ["M6", 162.500, 142.377],
  ["M6", 172.500, 1.977],
  ["M6", 172.500, 7.377],
  ["M6", 172.500, 12.777],
  ["M6", 172.500, 18.177],
  ["M6", 172.500, 23.577],
  ["M6", 172.500, 28.977],
  ["M6", 172.500, 34.377],
  ["M6", 172.500, 39.777],
  ["M6", 172.500, 45.177],
  ["M6", 172.500, 50.577],
  ["M6", 172.500, 55.977],
  ["M6", 172.500, 61.377],
  ["M6", 172.500, 66.777],
  ["M6", 172.500, 72.177],
  ["M6", 172.500, 77.577],
  ["M6", 172.500, 82.977],
  ["M6", 172.500, 88.377],
  ["M6", 172.500, 93.777],
  ["M6", 172.500, 99.177],
  ["M6", 172.500, 104.577],
  ["M6", 172.500, 109.977],
  ["M6", 172.500, 115.377],
  ["M6", 172.500, 120.777],
  ["M6", 172.500, 126.177],
  ["M6", 172.500, 131.577],
  ["M6", 172.500, 136.977],
  ["M6", 172.500, 142.377],
]
VSS = [
  ["M6", 7.500, 1.593],
  ["M6", 7.500, 6.993],
  ["M6", 7.500, 12.393],
  ["M6", 7.500, 17.793],
  ["M6", 7.500, 23.193],
  ["M6", 7.500, 28.593],
  ["M6", 7.500, 33.993],
  ["M6", 7.500, 39.393],
  ["M6", 7.500, 44.793],
  ["M6", 7.500, 50.193],
  ["M6", 7.500, 55.593],
  ["M6", 7.500, 60.993],
  ["M6", 7.500, 66.393],
  ["M6", 7.500, 71.793],
  ["M6", 7.500, 77.193],
  ["M6", 7.500, 82.593],
  ["M6", 7.500, 87.993],
  ["M6", 7.500, 93.393],
  ["M6", 7.500, 98.793],
  ["M6", 7.500, 104.193],
  ["M6", 7.500, 109.593],
  ["M6", 7.500, 114.993],
  ["M6", 7.500, 120.393],
  ["M6", 7.500, 125.793],
  ["M6", 7.500, 131.193],
  ["M6", 7.500, 136.593],
  ["M6", 7.500, 141.993],
  ["M6", 17.500, 1.593],
  ["M6", 17.500, 6.993],
  ["M6", 17.500, 12.393],
  ["M6", 17.500, 17.793],
  ["M6", 17.500, 23.193],
  ["M6", 17.500, 28.593],
  ["M6", 17.500, 33.993],
  ["M6", 17.500, 39.393],
  ["M6", 17.500, 44.793],
  ["M6", 17.500, 50.193],
  ["M6", 17.500, 55.593],
  ["M6", 17.500, 60.993],
  ["M6", 17.500, 66.393],
  ["M6", 17.500, 71.793],
  ["M6", 17.500, 77.193],
  ["M6", 17.500, 82.593],
  ["M6", 17.500, 87.993],
  ["M6", 17.500, 93.393],
  ["M6", 17.500, 98.793],
  ["M6", 17.500, 104.193],
  ["M6", 17.500, 109.593],
  ["M6", 17.500, 114.993],
  ["M6", 17.500, 120.393],
  ["M6", 17.500, 125.793],
  ["M6", 17.500, 131.193],
  ["M6", 17.500, 136.593],
  ["M6", 17.500, 141.993],
  ["M6", 27.500, 1.593],
  ["M6", 27.500, 6.993],
  ["M6", 27.500, 12.393],
  ["M6", 27.500, 17.793],
  ["M6", 27.500, 23.193],
  ["M6", 27.500, 28.593],
  ["M6", 27.500, 33.993],
  ["M6", 27.500, 39.393],
  ["M6", 27.500, 44.793],
  ["M6", 27.500, 50.193],
  ["M6", 27.500, 55.593],
  ["M6", 27.500, 60.993],
  ["M6", 27.500, 66.393],
  ["M6", 27.500, 71.793],
  ["M6", 27.500, 77.193],
  ["M6", 27.500, 82.593],
  ["M6", 27.500, 87.993],
  ["M6", 27.500, 93.393],
  ["M6", 27.500, 98.793],
  ["M6", 27.500, 104.193],
  ["M6", 27.500, 109.593],
  ["M6", 27.500, 114.993],
  ["M6", 27.500, 120.393],
  ["M6", 27.500, 125.793],
  ["M6", 27.500, 131.193],
  ["M6", 27.500, 136.593],
  ["M6", 27.500, 141.993],
  ["M6", 37.500, 1.593],
  ["M6", 37.500, 6.993],
  ["M6", 37.500, 12.393],
  ["M6", 37.500, 17.793],
  ["M6", 37.500, 23.193],
  ["M6", 37.500, 28.593],
  ["M6", 37.500, 33.993],
  ["M6", 37.500, 39.393],
  ["M6", 37.500, 44.793],
  ["M6", 37.500, 50.193],
  ["M6", 37.500, 55.593],
  ["M6", 37.500, 60.993],
  ["M6", 37.500, 66.393],
  ["M6", 37.500, 71.793],
  ["M6", 37.500, 77.193],
  ["M6", 37.500, 82.593],
  ["M6", 37.500, 87.993],
  ["M6", 37.500, 93.393],
  ["M6", 37.500, 98.793],
  ["M6", 37.500, 104.193],
  ["M6", 37.500, 109.593],
  ["M6", 37.500, 114.993],
  ["M6", 37.500, 120.393],
  ["M6", 37.500, 125.793],
  ["M6", 37.500, 131.193],
  ["M6", 37.500, 136.593],
  ["M6", 37.500, 141.993],
  ["M6", 47.500, 1.593],
  ["M6", 47.500, 6.993],
  ["M6", 47.500, 12.393],
  ["M6", 47.500, 17.793],
  ["M6", 47.500, 23.193],
  ["M6", 47.500, 28.593],
  ["M6", 47.500, 33.993],
  ["M6", 47.500, 39.393],
  ["M6", 47.500, 44.793],
  ["M6", 47.500, 50.193],
  ["M6", 47.500, 55.593],
  ["M6", 47.500, 60.993],
  ["M6", 47.500, 66.393],
  ["M6", 47.500, 71.793],
  ["M6", 47.500, 77.193],
  ["M6", 47.500, 82.593],
  ["M6", 47.500, 87.993],
  ["M6", 47.500, 93.393],
  ["M6", 47.500, 98.793],
  ["M6", 47.500, 104.193],
  ["M6", 47.500, 109.593],
  ["M6", 47.500, 114.993],
  ["M6", 47.500, 120.393],
  ["M6", 47.500, 125.793],
  ["M6", 47.500, 131.193],
  ["M6", 47.500, 136.593],
  ["M6", 47.500, 141.993],
  ["M6", 57.500, 1.593],
  ["M6", 57.500, 6.993],
  ["M6", 57.500, 12.393],
  ["M6", 57.500, 17.793],
  ["M6", 57.500, 23.193],
  ["M6", 57.500, 28.593],
  ["M6", 57.500, 33.993],
  ["M6", 57.500, 39.393],
  ["M6", 57.500, 44.793],
  ["M6", 57.500, 50.193],
  ["M6", 57.500, 55.593],
  ["M6", 57.500, 60.993],
  ["M6", 57.500, 66.393],
  ["M6", 57.500, 71.793],
  ["M6", 57.500, 77.193],
  ["M6", 57.500, 82.593],
  ["M6", 57.500, 87.993],
  ["M6", 57.500, 93.393],
  ["M6", 57.500, 98.793],
  ["M6", 57.500, 104.193],
  ["M6", 57.500, 109.593],
  ["M6", 57.500, 114.993],
  ["M6", 57.500, 120.393],
  ["M6", 57.500, 125.793],
  ["M6", 57.500, 131.193],
  ["M6", 57.500, 136.593],
  ["M6", 57.500, 141.993],
  ["M6", 67.500, 1.593],
  ["M6", 67.500, 6.993],
  ["M6", 67.500, 12.393],
  ["M6", 67.500, 17.793],
  ["M6", 67.500, 23.193],
  ["M6", 67.500, 28.593],
  ["M6", 67.500, 33.993],
  ["M6", 67.500, 39.393],
  ["M6", 67.500, 44.793],
  ["M6", 67.500, 50.193],
  ["M6", 67.500, 55.593],
  ["M6", 67.500, 60.993],
  ["M6", 67.500, 66.393],
  ["M6", 67.500, 71.793],
  ["M6", 67.500, 77.193],
  ["M6", 67.500, 82.593],
  ["M6", 67.500, 87.993],
  ["M6", 67.500, 93.393],
  ["M6", 67.500, 98.793],
  ["M6", 67.500, 104.193],
  ["M6", 67.500, 109.593],
  ["M6", 67.500, 114.993],
  ["M6", 67.500, 120.393],
  ["M6", 67.500, 125.793],
  ["M6", 67.500, 131.193],
  ["M6", 67.500, 136.593],
  ["M6", 67.500, 141.993],
  ["M6", 77.500, 1.593],
  ["M6", 77.500, 6.993],
  ["M6", 77.500, 12.393],
  ["M6", 77.500, 17.793],
  ["M6", 77.500, 23.193],
  ["M6", 77.500, 28.593],
  ["M6", 77.500, 33.993],
  ["M6", 77.500, 39.393],
  ["M6", 77.500, 44.793],
  ["M6", 77.500, 50.193],
  ["M6", 77.500, 55.593],
  ["M6", 77.500, 60.993],
  ["M6", 77.500, 66.393],
  ["M6", 77.500, 71.793],
  ["M6", 77.500, 77.193],
  ["M6", 77.500, 82.593],
  ["M6", 77.500, 87.993],
  ["M6", 77.500, 93.393],
  ["M6", 77.500, 98.793],
  ["M6", 77.500, 104.193],
  ["M6", 77.500, 109.593],
  ["M6", 77.500, 114.993],
  ["M6", 77.500, 120.393],
  ["M6", 77.500, 125.793],
  ["M6", 77.500, 131.193],
  ["M6", 77.500, 136.593],
  ["M6", 77.500, 141.993],
  ["M6", 87.500, 1.593],
  ["M6", 87.500, 6.993],
  ["M6", 87.500, 12.393],
  ["M6", 87.500, 17.793],
  ["M6", 87.500, 23.193],
  ["M6", 87.500, 28.593],
  ["M6", 87.500, 33.993],
  ["M6", 87.500, 39.393],
  ["M6", 87.500, 44.793],
  ["M6", 87.500, 50.193],
  ["M6", 87.500, 55.593],
  ["M6", 87.500, 60.993],
  ["M6", 87.500, 66.393],
  ["M6", 87.500, 71.793],
  ["M6", 87.500, 77.193],
  ["M6", 87.500, 82.593],
  ["M6", 87.500, 87.993],
  ["M6", 87.500, 93.393],
  ["M6", 87.500, 98.793],
  ["M6", 87.500, 104.193],
  ["M6", 87.500, 109.593],
  ["M6", 87.500, 114.993],
  ["M6", 87.500, 120.393],
  ["M6", 87.500, 125.793],
  ["M6", 87.500, 131.193],
  ["M6", 87.500, 136.593],
  ["M6", 87.500, 141.993],
  ["M6", 97.500, 1.593],
  ["M6", 97.500, 6.993],
  ["M6", 97.500, 12.393],
  ["M6", 97.500, 17.793],
  ["M6", 97.500, 23.193],
  ["M6", 97.500, 28.593],
  ["M6", 97.500, 33.993],
  ["M6", 97.500, 39.393],
  ["M6", 97.500, 44.793],
  ["M6", 97.500, 50.193],
  ["M6", 97.500, 55.593],
  ["M6", 97.500, 60.993],
  ["M6", 97.500, 66.393],
  ["M6", 97.500, 71.793],
  ["M6", 97.500, 77.193],
  ["M6", 97.500, 82.593],
  ["M6", 97.500, 87.993],
  ["M6", 97.500, 93.393],
  ["M6", 97.500, 98.793],
  ["M6", 97.500, 104.193],
  ["M6", 97.500, 109.593],
  ["M6", 97.500, 114.993],
  ["M6", 97.500, 120.393],
  ["M6", 97.500, 125.793],
  ["M6", 97.500, 131.193],
  ["M6", 97.500, 136.593],
  ["M6", 97.500, 141.993],
  ["M6", 107.500, 1.593],
  ["M6", 107.500, 6.993],
  ["M6", 107.500, 12.393],
  ["M6", 107.500, 17.793],
  ["M6", 107.500, 23.193],
  ["M6", 107.500, 28.593],
  ["M6", 107.500, 33.993],
  ["M6", 107.500, 39.393],
  ["M6", 107.500, 44.793],
  ["M6", 107.500, 50.193],
  ["M6", 107.500, 55.593],
  ["M6", 107.500, 60.993],
  ["M6", 107.500, 66.393],
  ["M6", 107.500, 71.793],
  ["M6", 107.500, 77.193],
  ["M6", 107.500, 82.593],
  ["M6", 107.500, 87.993],
  ["M6", 107.500, 93.393],
  ["M6", 107.500, 98.793],
  ["M6", 107.500, 104.193],
  ["M6", 107.500, 109.593],
  ["M6", 107.500, 114.993],
  ["M6", 107.500, 120.393],
  ["M6", 107.500, 125.793],
  ["M6", 107.500, 131.193],
  ["M6", 107.500, 136.593],
  ["M6", 107.500, 141.993],
  ["M6", 117.500, 1.593],
  ["M6", 117.500, 6.993],
  ["M6", 117.500, 12.393],
  ["M6", 117.500, 17.793],
  ["M6", 117.500, 23.193],
  ["M6", 117.500, 28.593],
  ["M6", 117.500, 33.993],
  ["M6", 117.500, 39.393],
  ["M6", 117.500, 44.793],
  ["M6", 117.500, 50.193],
  ["M6", 117.500, 55.593],
  ["M6", 117.500, 60.993],
  ["M6", 117.500, 66.393],
  ["M6", 117.500, 71.793],
  ["M6", 117.500, 77.193],
  ["M6", 117.500, 82.593],
  ["M6", 117.500, 87.993],
  ["M6", 117.500, 93.393],
  ["M6", 117.500, 98.793],
  ["M6", 117.500, 104.193],
  ["M6", 117.500, 109.593],
  ["M6", 117.500, 114.993],
  ["M6", 117.500, 120.393],
  ["M6", 117.500, 125.793],
  ["M6", 117.500, 131.193],
  ["M6", 117.500, 136.593],
  ["M6", 117.500, 141.993],
  ["M6", 127.500, 1.593],
  ["M6", 127.500, 6.993],
  ["M6", 127.500, 12.393],
  ["M6", 127.500, 17.793],
  ["M6", 127.500, 23.193],
  ["M6", 127.500, 28.593],
  ["M6", 127.500, 33.993],
  ["M6", 127.500, 39.393],
  ["M6", 127.500, 44.793],
  ["M6", 127.500, 50.193],
  ["M6", 127.500, 55.593],
  ["M6", 127.500, 60.993],
  ["M6", 127.500, 66.393],
  ["M6", 127.500, 71.793],
  ["M6", 127.500, 77.193],
  ["M6", 127.500, 82.593],
  ["M6", 127.500, 87.993],
  ["M6", 127.500, 93.393],
  ["M6", 127.500, 98.793],
  ["M6", 127.500, 104.193],
  ["M6", 127.500, 109.593],
  ["M6", 127.500, 114.993],
  ["M6", 127.500, 120.393],
  ["M6", 127.500, 125.793],
  ["M6", 127.500, 131.193],
  ["M6", 127.500, 136.593],
  ["M6", 127.500, 141.993],
  ["M6", 137.500, 1.593],
  ["M6", 137.500, 6.993],
  ["M6", 137.500, 12.393],
  ["M6", 137.500, 17.793],
  ["M6", 137.500, 23.193],
  ["M6", 137.500, 28.593],
  ["M6", 137.500, 33.993],
  ["M6", 137.500, 39.393],
  ["M6", 137.500, 44.793],
  ["M6", 137.500, 50.193],
  ["M6", 137.500, 55.593],
  ["M6", 137.500, 60.993],
  ["M6", 137.500, 66.393],
  ["M6", 137.500, 71.793],
  ["M6", 137.500, 77.193],
  ["M6", 137.500, 82.593],
  ["M6", 137.500, 87.993],
  ["M6", 137.500, 93.393],
  ["M6", 137.500, 98.793],
  ["M6", 137.500, 104.193],
  ["M6", 137.500, 109.593],
  ["M6", 137.500, 114.993],
  ["M6", 137.500, 120.393],
  ["M6", 137.500, 125.793],
  ["M6", 137.500, 131.193],
  ["M6", 137.500, 136.593],
  ["M6", 137.500, 141.993],
  ["M6", 147.500, 1.593],
  ["M6", 147.500, 6.993],
  ["M6", 147.500, 12.393],
  ["M6", 147.500, 17.793],
  ["M6", 147.500, 23.193],
  ["M6", 147.500, 28.593],
  ["M6", 147.500, 33.993],
  ["M6", 147.500, 39.393],
  ["M6", 147.500, 44.793],
  ["M6", 147.500, 50.193],
  ["M6", 147.500, 55.593],
  ["M6", 147.500, 60.993],
  ["M6", 147.500, 66.393],
  ["M6", 147.500, 71.793],
  ["M6", 147.500, 77.193],
  ["M6", 147.500, 82.593],
  ["M6", 147.500, 87.993],
  ["M6", 147.500, 93.393],
  ["M6", 147.500, 98.793],
  ["M6", 147.500, 104.193],
  ["M6", 147.500, 109.593],
  ["M6", 147.500, 114.993],
  ["M6", 147.500, 120.393],
  ["M6", 147.500, 125.793],
  ["M6", 147.500, 131.193],
  ["M6", 147.500, 136.593],
  ["M6", 147.500, 141.993],
  ["M6", 157.500, 1.593],
  ["M6", 157.500, 6.993],
  ["M6", 157.500, 12.393],
  ["M6", 157.500, 17.793],
  ["M6", 157.500, 23.193],
  ["M6", 157.500, 28.593],
  ["M6", 157.500, 33.993],
  ["M6", 157.500, 39.393],
  ["M6", 157.500, 44.793],
  ["M6", 157.500, 50.193],
  ["M6", 157.500, 55.593],
  ["M6", 157.500, 60.993],
  ["M6", 157.500, 66.393],
  ["M6", 157.500, 71.793],
  ["M6", 157.500, 77.193],
  ["M6", 157.500, 82.593],
  ["M6", 157.500, 87.993],
  ["M6", 157.500, 93.393],
  ["M6", 157.500, 98.793],
  ["M6", 157.500, 104.193],
  ["M6", 157.500, 109.593],
  ["M6", 157.500, 114.993],
  ["M6", 157.500, 120.393],
  ["M6", 157.500, 125.793],
  ["M6", 157.500, 131.193],
  ["M6", 157.500, 136.593],
  ["M6", 157.500, 141.993],
  ["M6", 167.500, 1.593],
  ["M6", 167.500, 6.993],
  ["M6", 167.500, 12.393],
  ["M6", 167.500, 17.793],
  ["M6", 167.500, 23.193],
  ["M6", 167.500, 28.593],
  ["M6", 167.500, 33.993],
  ["M6", 167.500, 39.393],
  ["M6", 167.500, 44.793],
  ["M6", 167.500, 50.193],
  ["M6", 167.500, 55.593],
  ["M6", 167.500, 60.993],
  ["M6", 167.500, 66.393],
  ["M6", 167.500, 71.793],
  ["M6", 167.500, 77.193],
  ["M6", 167.500, 82.593],
  ["M6", 167.500, 87.993],
  ["M6", 167.500, 93.393],
  ["M6", 167.500, 98.793],
  ["M6", 167.500, 104.193],
  ["M6", 167.500, 109.593],
  ["M6", 167.500, 114.993],
  ["M6", 167.500, 120.393],
  ["M6", 167.500, 125.793],
  ["M6", 167.500, 131.193],
  ["M6", 167.500, 136.593],
  ["M6", 167.500, 141.993],
]
