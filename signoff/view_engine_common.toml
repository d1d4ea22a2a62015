[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
# the kit's view with its own power set to zero: the specification's macro power stands alone
lib = { typical = "$build/kit/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
# the kit's view with its own power set to zero: the specification's macro power stands alone
lib = { typical = "$build/kit/fakeregfile_64x64.lib" }

# The top feeds each supply where its M7 straps (0.544 um every 5.4 um) cross the
# engine's M6 supply pins. Each column of engines meets the straps at its own offset;
# these are the crossings over u_view3 and u_view7, whose set gave the largest drop on
# VDD (run record View engine: IR drop and outline). Written by flow/dibr/engine_sources.py
# from the top's final DEF and the engine's LEF (make engine-sources), and held to that
# file by make check-engine-sources.
[power]
sources.VDD = [
  ["M6", 5.948, 115.377],
  ["M6", 11.348, 115.377],
  ["M6", 16.748, 115.377],
  ["M6", 22.148, 115.377],
  ["M6", 27.548, 115.377],
  ["M6", 32.948, 115.377],
  ["M6", 38.348, 115.377],
  ["M6", 43.748, 115.377],
  ["M6", 49.148, 115.377],
  ["M6", 54.548, 115.377],
  ["M6", 59.948, 115.377],
  ["M6", 65.348, 115.377],
  ["M6", 70.748, 115.377],
  ["M6", 76.148, 115.377],
  ["M6", 81.548, 115.377],
  ["M6", 86.948, 115.377],
  ["M6", 92.348, 115.377],
  ["M6", 97.748, 115.377],
  ["M6", 103.148, 115.377],
  ["M6", 108.548, 115.377],
  ["M6", 113.948, 115.377],
  ["M6", 119.348, 115.377],
  ["M6", 5.948, 109.977],
  ["M6", 11.348, 109.977],
  ["M6", 16.748, 109.977],
  ["M6", 22.148, 109.977],
  ["M6", 27.548, 109.977],
  ["M6", 32.948, 109.977],
  ["M6", 38.348, 109.977],
  ["M6", 43.748, 109.977],
  ["M6", 49.148, 109.977],
  ["M6", 54.548, 109.977],
  ["M6", 59.948, 109.977],
  ["M6", 65.348, 109.977],
  ["M6", 70.748, 109.977],
  ["M6", 76.148, 109.977],
  ["M6", 81.548, 109.977],
  ["M6", 86.948, 109.977],
  ["M6", 92.348, 109.977],
  ["M6", 97.748, 109.977],
  ["M6", 103.148, 109.977],
  ["M6", 108.548, 109.977],
  ["M6", 113.948, 109.977],
  ["M6", 119.348, 109.977],
  ["M6", 5.948, 104.577],
  ["M6", 11.348, 104.577],
  ["M6", 16.748, 104.577],
  ["M6", 22.148, 104.577],
  ["M6", 27.548, 104.577],
  ["M6", 32.948, 104.577],
  ["M6", 38.348, 104.577],
  ["M6", 43.748, 104.577],
  ["M6", 49.148, 104.577],
  ["M6", 54.548, 104.577],
  ["M6", 59.948, 104.577],
  ["M6", 65.348, 104.577],
  ["M6", 70.748, 104.577],
  ["M6", 76.148, 104.577],
  ["M6", 81.548, 104.577],
  ["M6", 86.948, 104.577],
  ["M6", 92.348, 104.577],
  ["M6", 97.748, 104.577],
  ["M6", 103.148, 104.577],
  ["M6", 108.548, 104.577],
  ["M6", 113.948, 104.577],
  ["M6", 119.348, 104.577],
  ["M6", 5.948, 99.177],
  ["M6", 11.348, 99.177],
  ["M6", 16.748, 99.177],
  ["M6", 22.148, 99.177],
  ["M6", 27.548, 99.177],
  ["M6", 32.948, 99.177],
  ["M6", 38.348, 99.177],
  ["M6", 43.748, 99.177],
  ["M6", 49.148, 99.177],
  ["M6", 54.548, 99.177],
  ["M6", 59.948, 99.177],
  ["M6", 65.348, 99.177],
  ["M6", 70.748, 99.177],
  ["M6", 76.148, 99.177],
  ["M6", 81.548, 99.177],
  ["M6", 86.948, 99.177],
  ["M6", 92.348, 99.177],
  ["M6", 97.748, 99.177],
  ["M6", 103.148, 99.177],
  ["M6", 108.548, 99.177],
  ["M6", 113.948, 99.177],
  ["M6", 119.348, 99.177],
  ["M6", 5.948, 93.777],
  ["M6", 11.348, 93.777],
  ["M6", 16.748, 93.777],
  ["M6", 22.148, 93.777],
  ["M6", 27.548, 93.777],
  ["M6", 32.948, 93.777],
  ["M6", 38.348, 93.777],
  ["M6", 43.748, 93.777],
  ["M6", 49.148, 93.777],
  ["M6", 54.548, 93.777],
  ["M6", 59.948, 93.777],
  ["M6", 65.348, 93.777],
  ["M6", 70.748, 93.777],
  ["M6", 76.148, 93.777],
  ["M6", 81.548, 93.777],
  ["M6", 86.948, 93.777],
  ["M6", 92.348, 93.777],
  ["M6", 97.748, 93.777],
  ["M6", 103.148, 93.777],
  ["M6", 108.548, 93.777],
  ["M6", 113.948, 93.777],
  ["M6", 119.348, 93.777],
  ["M6", 5.948, 88.377],
  ["M6", 11.348, 88.377],
  ["M6", 16.748, 88.377],
  ["M6", 22.148, 88.377],
  ["M6", 27.548, 88.377],
  ["M6", 32.948, 88.377],
  ["M6", 38.348, 88.377],
  ["M6", 43.748, 88.377],
  ["M6", 49.148, 88.377],
  ["M6", 54.548, 88.377],
  ["M6", 59.948, 88.377],
  ["M6", 65.348, 88.377],
  ["M6", 70.748, 88.377],
  ["M6", 76.148, 88.377],
  ["M6", 81.548, 88.377],
  ["M6", 86.948, 88.377],
  ["M6", 92.348, 88.377],
  ["M6", 97.748, 88.377],
  ["M6", 103.148, 88.377],
  ["M6", 108.548, 88.377],
  ["M6", 113.948, 88.377],
  ["M6", 119.348, 88.377],
  ["M6", 5.948, 82.977],
  ["M6", 11.348, 82.977],
  ["M6", 16.748, 82.977],
  ["M6", 22.148, 82.977],
  ["M6", 27.548, 82.977],
  ["M6", 32.948, 82.977],
  ["M6", 38.348, 82.977],
  ["M6", 43.748, 82.977],
  ["M6", 49.148, 82.977],
  ["M6", 54.548, 82.977],
  ["M6", 59.948, 82.977],
  ["M6", 65.348, 82.977],
  ["M6", 70.748, 82.977],
  ["M6", 76.148, 82.977],
  ["M6", 81.548, 82.977],
  ["M6", 86.948, 82.977],
  ["M6", 92.348, 82.977],
  ["M6", 97.748, 82.977],
  ["M6", 103.148, 82.977],
  ["M6", 108.548, 82.977],
  ["M6", 113.948, 82.977],
  ["M6", 119.348, 82.977],
  ["M6", 5.948, 77.577],
  ["M6", 11.348, 77.577],
  ["M6", 16.748, 77.577],
  ["M6", 22.148, 77.577],
  ["M6", 27.548, 77.577],
  ["M6", 32.948, 77.577],
  ["M6", 38.348, 77.577],
  ["M6", 43.748, 77.577],
  ["M6", 49.148, 77.577],
  ["M6", 54.548, 77.577],
  ["M6", 59.948, 77.577],
  ["M6", 65.348, 77.577],
  ["M6", 70.748, 77.577],
  ["M6", 76.148, 77.577],
  ["M6", 81.548, 77.577],
  ["M6", 86.948, 77.577],
  ["M6", 92.348, 77.577],
  ["M6", 97.748, 77.577],
  ["M6", 103.148, 77.577],
  ["M6", 108.548, 77.577],
  ["M6", 113.948, 77.577],
  ["M6", 119.348, 77.577],
  ["M6", 5.948, 72.177],
  ["M6", 11.348, 72.177],
  ["M6", 16.748, 72.177],
  ["M6", 22.148, 72.177],
  ["M6", 27.548, 72.177],
  ["M6", 32.948, 72.177],
  ["M6", 38.348, 72.177],
  ["M6", 43.748, 72.177],
  ["M6", 49.148, 72.177],
  ["M6", 54.548, 72.177],
  ["M6", 59.948, 72.177],
  ["M6", 65.348, 72.177],
  ["M6", 70.748, 72.177],
  ["M6", 76.148, 72.177],
  ["M6", 81.548, 72.177],
  ["M6", 86.948, 72.177],
  ["M6", 92.348, 72.177],
  ["M6", 97.748, 72.177],
  ["M6", 103.148, 72.177],
  ["M6", 108.548, 72.177],
  ["M6", 113.948, 72.177],
  ["M6", 119.348, 72.177],
  ["M6", 5.948, 66.777],
  ["M6", 11.348, 66.777],
  ["M6", 16.748, 66.777],
  ["M6", 22.148, 66.777],
  ["M6", 27.548, 66.777],
  ["M6", 32.948, 66.777],
  ["M6", 38.348, 66.777],
  ["M6", 43.748, 66.777],
  ["M6", 49.148, 66.777],
  ["M6", 54.548, 66.777],
  ["M6", 59.948, 66.777],
  ["M6", 65.348, 66.777],
  ["M6", 70.748, 66.777],
  ["M6", 76.148, 66.777],
  ["M6", 81.548, 66.777],
  ["M6", 86.948, 66.777],
  ["M6", 92.348, 66.777],
  ["M6", 97.748, 66.777],
  ["M6", 103.148, 66.777],
  ["M6", 108.548, 66.777],
  ["M6", 113.948, 66.777],
  ["M6", 119.348, 66.777],
  ["M6", 5.948, 61.377],
  ["M6", 11.348, 61.377],
  ["M6", 16.748, 61.377],
  ["M6", 22.148, 61.377],
  ["M6", 27.548, 61.377],
  ["M6", 32.948, 61.377],
  ["M6", 38.348, 61.377],
  ["M6", 43.748, 61.377],
  ["M6", 49.148, 61.377],
  ["M6", 54.548, 61.377],
  ["M6", 59.948, 61.377],
  ["M6", 65.348, 61.377],
  ["M6", 70.748, 61.377],
  ["M6", 76.148, 61.377],
  ["M6", 81.548, 61.377],
  ["M6", 86.948, 61.377],
  ["M6", 92.348, 61.377],
  ["M6", 97.748, 61.377],
  ["M6", 103.148, 61.377],
  ["M6", 108.548, 61.377],
  ["M6", 113.948, 61.377],
  ["M6", 119.348, 61.377],
  ["M6", 5.948, 55.977],
  ["M6", 11.348, 55.977],
  ["M6", 16.748, 55.977],
  ["M6", 22.148, 55.977],
  ["M6", 27.548, 55.977],
  ["M6", 32.948, 55.977],
  ["M6", 38.348, 55.977],
  ["M6", 43.748, 55.977],
  ["M6", 49.148, 55.977],
  ["M6", 54.548, 55.977],
  ["M6", 59.948, 55.977],
  ["M6", 65.348, 55.977],
  ["M6", 70.748, 55.977],
  ["M6", 76.148, 55.977],
  ["M6", 81.548, 55.977],
  ["M6", 86.948, 55.977],
  ["M6", 92.348, 55.977],
  ["M6", 97.748, 55.977],
  ["M6", 103.148, 55.977],
  ["M6", 108.548, 55.977],
  ["M6", 113.948, 55.977],
  ["M6", 119.348, 55.977],
  ["M6", 5.948, 50.577],
  ["M6", 11.348, 50.577],
  ["M6", 16.748, 50.577],
  ["M6", 22.148, 50.577],
  ["M6", 27.548, 50.577],
  ["M6", 32.948, 50.577],
  ["M6", 38.348, 50.577],
  ["M6", 43.748, 50.577],
  ["M6", 49.148, 50.577],
  ["M6", 54.548, 50.577],
  ["M6", 59.948, 50.577],
  ["M6", 65.348, 50.577],
  ["M6", 70.748, 50.577],
  ["M6", 76.148, 50.577],
  ["M6", 81.548, 50.577],
  ["M6", 86.948, 50.577],
  ["M6", 92.348, 50.577],
  ["M6", 97.748, 50.577],
  ["M6", 103.148, 50.577],
  ["M6", 108.548, 50.577],
  ["M6", 113.948, 50.577],
  ["M6", 119.348, 50.577],
  ["M6", 5.948, 45.177],
  ["M6", 11.348, 45.177],
  ["M6", 16.748, 45.177],
  ["M6", 22.148, 45.177],
  ["M6", 27.548, 45.177],
  ["M6", 32.948, 45.177],
  ["M6", 38.348, 45.177],
  ["M6", 43.748, 45.177],
  ["M6", 49.148, 45.177],
  ["M6", 54.548, 45.177],
  ["M6", 59.948, 45.177],
  ["M6", 65.348, 45.177],
  ["M6", 70.748, 45.177],
  ["M6", 76.148, 45.177],
  ["M6", 81.548, 45.177],
  ["M6", 86.948, 45.177],
  ["M6", 92.348, 45.177],
  ["M6", 97.748, 45.177],
  ["M6", 103.148, 45.177],
  ["M6", 108.548, 45.177],
  ["M6", 113.948, 45.177],
  ["M6", 119.348, 45.177],
  ["M6", 5.948, 39.777],
  ["M6", 11.348, 39.777],
  ["M6", 16.748, 39.777],
  ["M6", 22.148, 39.777],
  ["M6", 27.548, 39.777],
  ["M6", 32.948, 39.777],
  ["M6", 38.348, 39.777],
  ["M6", 43.748, 39.777],
  ["M6", 49.148, 39.777],
  ["M6", 54.548, 39.777],
  ["M6", 59.948, 39.777],
  ["M6", 65.348, 39.777],
  ["M6", 70.748, 39.777],
  ["M6", 76.148, 39.777],
  ["M6", 81.548, 39.777],
  ["M6", 86.948, 39.777],
  ["M6", 92.348, 39.777],
  ["M6", 97.748, 39.777],
  ["M6", 103.148, 39.777],
  ["M6", 108.548, 39.777],
  ["M6", 113.948, 39.777],
  ["M6", 119.348, 39.777],
  ["M6", 5.948, 34.377],
  ["M6", 11.348, 34.377],
  ["M6", 16.748, 34.377],
  ["M6", 22.148, 34.377],
  ["M6", 27.548, 34.377],
  ["M6", 32.948, 34.377],
  ["M6", 38.348, 34.377],
  ["M6", 43.748, 34.377],
  ["M6", 49.148, 34.377],
  ["M6", 54.548, 34.377],
  ["M6", 59.948, 34.377],
  ["M6", 65.348, 34.377],
  ["M6", 70.748, 34.377],
  ["M6", 76.148, 34.377],
  ["M6", 81.548, 34.377],
  ["M6", 86.948, 34.377],
  ["M6", 92.348, 34.377],
  ["M6", 97.748, 34.377],
  ["M6", 103.148, 34.377],
  ["M6", 108.548, 34.377],
  ["M6", 113.948, 34.377],
  ["M6", 119.348, 34.377],
  ["M6", 5.948, 28.977],
  ["M6", 11.348, 28.977],
  ["M6", 16.748, 28.977],
  ["M6", 22.148, 28.977],
  ["M6", 27.548, 28.977],
  ["M6", 32.948, 28.977],
  ["M6", 38.348, 28.977],
  ["M6", 43.748, 28.977],
  ["M6", 49.148, 28.977],
  ["M6", 54.548, 28.977],
  ["M6", 59.948, 28.977],
  ["M6", 65.348, 28.977],
  ["M6", 70.748, 28.977],
  ["M6", 76.148, 28.977],
  ["M6", 81.548, 28.977],
  ["M6", 86.948, 28.977],
  ["M6", 92.348, 28.977],
  ["M6", 97.748, 28.977],
  ["M6", 103.148, 28.977],
  ["M6", 108.548, 28.977],
  ["M6", 113.948, 28.977],
  ["M6", 119.348, 28.977],
  ["M6", 5.948, 23.577],
  ["M6", 11.348, 23.577],
  ["M6", 16.748, 23.577],
  ["M6", 22.148, 23.577],
  ["M6", 27.548, 23.577],
  ["M6", 32.948, 23.577],
  ["M6", 38.348, 23.577],
  ["M6", 43.748, 23.577],
  ["M6", 49.148, 23.577],
  ["M6", 54.548, 23.577],
  ["M6", 59.948, 23.577],
  ["M6", 65.348, 23.577],
  ["M6", 70.748, 23.577],
  ["M6", 76.148, 23.577],
  ["M6", 81.548, 23.577],
  ["M6", 86.948, 23.577],
  ["M6", 92.348, 23.577],
  ["M6", 97.748, 23.577],
  ["M6", 103.148, 23.577],
  ["M6", 108.548, 23.577],
  ["M6", 113.948, 23.577],
  ["M6", 119.348, 23.577],
  ["M6", 5.948, 18.177],
  ["M6", 11.348, 18.177],
  ["M6", 16.748, 18.177],
  ["M6", 22.148, 18.177],
  ["M6", 27.548, 18.177],
  ["M6", 32.948, 18.177],
  ["M6", 38.348, 18.177],
  ["M6", 43.748, 18.177],
  ["M6", 49.148, 18.177],
  ["M6", 54.548, 18.177],
  ["M6", 59.948, 18.177],
  ["M6", 65.348, 18.177],
  ["M6", 70.748, 18.177],
  ["M6", 76.148, 18.177],
  ["M6", 81.548, 18.177],
  ["M6", 86.948, 18.177],
  ["M6", 92.348, 18.177],
  ["M6", 97.748, 18.177],
  ["M6", 103.148, 18.177],
  ["M6", 108.548, 18.177],
  ["M6", 113.948, 18.177],
  ["M6", 119.348, 18.177],
  ["M6", 5.948, 12.777],
  ["M6", 11.348, 12.777],
  ["M6", 16.748, 12.777],
  ["M6", 22.148, 12.777],
  ["M6", 27.548, 12.777],
  ["M6", 32.948, 12.777],
  ["M6", 38.348, 12.777],
  ["M6", 43.748, 12.777],
  ["M6", 49.148, 12.777],
  ["M6", 54.548, 12.777],
  ["M6", 59.948, 12.777],
  ["M6", 65.348, 12.777],
  ["M6", 70.748, 12.777],
  ["M6", 76.148, 12.777],
  ["M6", 81.548, 12.777],
  ["M6", 86.948, 12.777],
  ["M6", 92.348, 12.777],
  ["M6", 97.748, 12.777],
  ["M6", 103.148, 12.777],
  ["M6", 108.548, 12.777],
  ["M6", 113.948, 12.777],
  ["M6", 119.348, 12.777],
  ["M6", 5.948, 7.377],
  ["M6", 11.348, 7.377],
  ["M6", 16.748, 7.377],
  ["M6", 22.148, 7.377],
  ["M6", 27.548, 7.377],
  ["M6", 32.948, 7.377],
  ["M6", 38.348, 7.377],
  ["M6", 43.748, 7.377],
  ["M6", 49.148, 7.377],
  ["M6", 54.548, 7.377],
  ["M6", 59.948, 7.377],
  ["M6", 65.348, 7.377],
  ["M6", 70.748, 7.377],
  ["M6", 76.148, 7.377],
  ["M6", 81.548, 7.377],
  ["M6", 86.948, 7.377],
  ["M6", 92.348, 7.377],
  ["M6", 97.748, 7.377],
  ["M6", 103.148, 7.377],
  ["M6", 108.548, 7.377],
  ["M6", 113.948, 7.377],
  ["M6", 119.348, 7.377],
  ["M6", 5.948, 1.977],
  ["M6", 11.348, 1.977],
  ["M6", 16.748, 1.977],
  ["M6", 22.148, 1.977],
  ["M6", 27.548, 1.977],
  ["M6", 32.948, 1.977],
  ["M6", 38.348, 1.977],
  ["M6", 43.748, 1.977],
  ["M6", 49.148, 1.977],
  ["M6", 54.548, 1.977],
  ["M6", 59.948, 1.977],
  ["M6", 65.348, 1.977],
  ["M6", 70.748, 1.977],
  ["M6", 76.148, 1.977],
  ["M6", 81.548, 1.977],
  ["M6", 86.948, 1.977],
  ["M6", 92.348, 1.977],
  ["M6", 97.748, 1.977],
  ["M6", 103.148, 1.977],
  ["M6", 108.548, 1.977],
  ["M6", 113.948, 1.977],
  ["M6", 119.348, 1.977],
]
sources.VSS = [
  ["M6", 5.004, 114.993],
  ["M6", 10.404, 114.993],
  ["M6", 15.804, 114.993],
  ["M6", 21.204, 114.993],
  ["M6", 26.604, 114.993],
  ["M6", 32.004, 114.993],
  ["M6", 37.404, 114.993],
  ["M6", 42.804, 114.993],
  ["M6", 48.204, 114.993],
  ["M6", 53.604, 114.993],
  ["M6", 59.004, 114.993],
  ["M6", 64.404, 114.993],
  ["M6", 69.804, 114.993],
  ["M6", 75.204, 114.993],
  ["M6", 80.604, 114.993],
  ["M6", 86.004, 114.993],
  ["M6", 91.404, 114.993],
  ["M6", 96.804, 114.993],
  ["M6", 102.204, 114.993],
  ["M6", 107.604, 114.993],
  ["M6", 113.004, 114.993],
  ["M6", 118.404, 114.993],
  ["M6", 5.004, 109.593],
  ["M6", 10.404, 109.593],
  ["M6", 15.804, 109.593],
  ["M6", 21.204, 109.593],
  ["M6", 26.604, 109.593],
  ["M6", 32.004, 109.593],
  ["M6", 37.404, 109.593],
  ["M6", 42.804, 109.593],
  ["M6", 48.204, 109.593],
  ["M6", 53.604, 109.593],
  ["M6", 59.004, 109.593],
  ["M6", 64.404, 109.593],
  ["M6", 69.804, 109.593],
  ["M6", 75.204, 109.593],
  ["M6", 80.604, 109.593],
  ["M6", 86.004, 109.593],
  ["M6", 91.404, 109.593],
  ["M6", 96.804, 109.593],
  ["M6", 102.204, 109.593],
  ["M6", 107.604, 109.593],
  ["M6", 113.004, 109.593],
  ["M6", 118.404, 109.593],
  ["M6", 5.004, 104.193],
  ["M6", 10.404, 104.193],
  ["M6", 15.804, 104.193],
  ["M6", 21.204, 104.193],
  ["M6", 26.604, 104.193],
  ["M6", 32.004, 104.193],
  ["M6", 37.404, 104.193],
  ["M6", 42.804, 104.193],
  ["M6", 48.204, 104.193],
  ["M6", 53.604, 104.193],
  ["M6", 59.004, 104.193],
  ["M6", 64.404, 104.193],
  ["M6", 69.804, 104.193],
  ["M6", 75.204, 104.193],
  ["M6", 80.604, 104.193],
  ["M6", 86.004, 104.193],
  ["M6", 91.404, 104.193],
  ["M6", 96.804, 104.193],
  ["M6", 102.204, 104.193],
  ["M6", 107.604, 104.193],
  ["M6", 113.004, 104.193],
  ["M6", 118.404, 104.193],
  ["M6", 5.004, 98.793],
  ["M6", 10.404, 98.793],
  ["M6", 15.804, 98.793],
  ["M6", 21.204, 98.793],
  ["M6", 26.604, 98.793],
  ["M6", 32.004, 98.793],
  ["M6", 37.404, 98.793],
  ["M6", 42.804, 98.793],
  ["M6", 48.204, 98.793],
  ["M6", 53.604, 98.793],
  ["M6", 59.004, 98.793],
  ["M6", 64.404, 98.793],
  ["M6", 69.804, 98.793],
  ["M6", 75.204, 98.793],
  ["M6", 80.604, 98.793],
  ["M6", 86.004, 98.793],
  ["M6", 91.404, 98.793],
  ["M6", 96.804, 98.793],
  ["M6", 102.204, 98.793],
  ["M6", 107.604, 98.793],
  ["M6", 113.004, 98.793],
  ["M6", 118.404, 98.793],
  ["M6", 5.004, 93.393],
  ["M6", 10.404, 93.393],
  ["M6", 15.804, 93.393],
  ["M6", 21.204, 93.393],
  ["M6", 26.604, 93.393],
  ["M6", 32.004, 93.393],
  ["M6", 37.404, 93.393],
  ["M6", 42.804, 93.393],
  ["M6", 48.204, 93.393],
  ["M6", 53.604, 93.393],
  ["M6", 59.004, 93.393],
  ["M6", 64.404, 93.393],
  ["M6", 69.804, 93.393],
  ["M6", 75.204, 93.393],
  ["M6", 80.604, 93.393],
  ["M6", 86.004, 93.393],
  ["M6", 91.404, 93.393],
  ["M6", 96.804, 93.393],
  ["M6", 102.204, 93.393],
  ["M6", 107.604, 93.393],
  ["M6", 113.004, 93.393],
  ["M6", 118.404, 93.393],
  ["M6", 5.004, 87.993],
  ["M6", 10.404, 87.993],
  ["M6", 15.804, 87.993],
  ["M6", 21.204, 87.993],
  ["M6", 26.604, 87.993],
  ["M6", 32.004, 87.993],
  ["M6", 37.404, 87.993],
  ["M6", 42.804, 87.993],
  ["M6", 48.204, 87.993],
  ["M6", 53.604, 87.993],
  ["M6", 59.004, 87.993],
  ["M6", 64.404, 87.993],
  ["M6", 69.804, 87.993],
  ["M6", 75.204, 87.993],
  ["M6", 80.604, 87.993],
  ["M6", 86.004, 87.993],
  ["M6", 91.404, 87.993],
  ["M6", 96.804, 87.993],
  ["M6", 102.204, 87.993],
  ["M6", 107.604, 87.993],
  ["M6", 113.004, 87.993],
  ["M6", 118.404, 87.993],
  ["M6", 5.004, 82.593],
  ["M6", 10.404, 82.593],
  ["M6", 15.804, 82.593],
  ["M6", 21.204, 82.593],
  ["M6", 26.604, 82.593],
  ["M6", 32.004, 82.593],
  ["M6", 37.404, 82.593],
  ["M6", 42.804, 82.593],
  ["M6", 48.204, 82.593],
  ["M6", 53.604, 82.593],
  ["M6", 59.004, 82.593],
  ["M6", 64.404, 82.593],
  ["M6", 69.804, 82.593],
  ["M6", 75.204, 82.593],
  ["M6", 80.604, 82.593],
  ["M6", 86.004, 82.593],
  ["M6", 91.404, 82.593],
  ["M6", 96.804, 82.593],
  ["M6", 102.204, 82.593],
  ["M6", 107.604, 82.593],
  ["M6", 113.004, 82.593],
  ["M6", 118.404, 82.593],
  ["M6", 5.004, 77.193],
  ["M6", 10.404, 77.193],
  ["M6", 15.804, 77.193],
  ["M6", 21.204, 77.193],
  ["M6", 26.604, 77.193],
  ["M6", 32.004, 77.193],
  ["M6", 37.404, 77.193],
  ["M6", 42.804, 77.193],
  ["M6", 48.204, 77.193],
  ["M6", 53.604, 77.193],
  ["M6", 59.004, 77.193],
  ["M6", 64.404, 77.193],
  ["M6", 69.804, 77.193],
  ["M6", 75.204, 77.193],
  ["M6", 80.604, 77.193],
  ["M6", 86.004, 77.193],
  ["M6", 91.404, 77.193],
  ["M6", 96.804, 77.193],
  ["M6", 102.204, 77.193],
  ["M6", 107.604, 77.193],
  ["M6", 113.004, 77.193],
  ["M6", 118.404, 77.193],
  ["M6", 5.004, 71.793],
  ["M6", 10.404, 71.793],
  ["M6", 15.804, 71.793],
  ["M6", 21.204, 71.793],
  ["M6", 26.604, 71.793],
  ["M6", 32.004, 71.793],
  ["M6", 37.404, 71.793],
  ["M6", 42.804, 71.793],
  ["M6", 48.204, 71.793],
  ["M6", 53.604, 71.793],
  ["M6", 59.004, 71.793],
  ["M6", 64.404, 71.793],
  ["M6", 69.804, 71.793],
  ["M6", 75.204, 71.793],
  ["M6", 80.604, 71.793],
  ["M6", 86.004, 71.793],
  ["M6", 91.404, 71.793],
  ["M6", 96.804, 71.793],
  ["M6", 102.204, 71.793],
  ["M6", 107.604, 71.793],
  ["M6", 113.004, 71.793],
  ["M6", 118.404, 71.793],
  ["M6", 5.004, 66.393],
  ["M6", 10.404, 66.393],
  ["M6", 15.804, 66.393],
  ["M6", 21.204, 66.393],
  ["M6", 26.604, 66.393],
  ["M6", 32.004, 66.393],
  ["M6", 37.404, 66.393],
  ["M6", 42.804, 66.393],
  ["M6", 48.204, 66.393],
  ["M6", 53.604, 66.393],
  ["M6", 59.004, 66.393],
  ["M6", 64.404, 66.393],
  ["M6", 69.804, 66.393],
  ["M6", 75.204, 66.393],
  ["M6", 80.604, 66.393],
  ["M6", 86.004, 66.393],
  ["M6", 91.404, 66.393],
  ["M6", 96.804, 66.393],
  ["M6", 102.204, 66.393],
  ["M6", 107.604, 66.393],
  ["M6", 113.004, 66.393],
  ["M6", 118.404, 66.393],
  ["M6", 5.004, 60.993],
  ["M6", 10.404, 60.993],
  ["M6", 15.804, 60.993],
  ["M6", 21.204, 60.993],
  ["M6", 26.604, 60.993],
  ["M6", 32.004, 60.993],
  ["M6", 37.404, 60.993],
  ["M6", 42.804, 60.993],
  ["M6", 48.204, 60.993],
  ["M6", 53.604, 60.993],
  ["M6", 59.004, 60.993],
  ["M6", 64.404, 60.993],
  ["M6", 69.804, 60.993],
  ["M6", 75.204, 60.993],
  ["M6", 80.604, 60.993],
  ["M6", 86.004, 60.993],
  ["M6", 91.404, 60.993],
  ["M6", 96.804, 60.993],
  ["M6", 102.204, 60.993],
  ["M6", 107.604, 60.993],
  ["M6", 113.004, 60.993],
  ["M6", 118.404, 60.993],
  ["M6", 5.004, 55.593],
  ["M6", 10.404, 55.593],
  ["M6", 15.804, 55.593],
  ["M6", 21.204, 55.593],
  ["M6", 26.604, 55.593],
  ["M6", 32.004, 55.593],
  ["M6", 37.404, 55.593],
  ["M6", 42.804, 55.593],
  ["M6", 48.204, 55.593],
  ["M6", 53.604, 55.593],
  ["M6", 59.004, 55.593],
  ["M6", 64.404, 55.593],
  ["M6", 69.804, 55.593],
  ["M6", 75.204, 55.593],
  ["M6", 80.604, 55.593],
  ["M6", 86.004, 55.593],
  ["M6", 91.404, 55.593],
  ["M6", 96.804, 55.593],
  ["M6", 102.204, 55.593],
  ["M6", 107.604, 55.593],
  ["M6", 113.004, 55.593],
  ["M6", 118.404, 55.593],
  ["M6", 5.004, 50.193],
  ["M6", 10.404, 50.193],
  ["M6", 15.804, 50.193],
  ["M6", 21.204, 50.193],
  ["M6", 26.604, 50.193],
  ["M6", 32.004, 50.193],
  ["M6", 37.404, 50.193],
  ["M6", 42.804, 50.193],
  ["M6", 48.204, 50.193],
  ["M6", 53.604, 50.193],
  ["M6", 59.004, 50.193],
  ["M6", 64.404, 50.193],
  ["M6", 69.804, 50.193],
  ["M6", 75.204, 50.193],
  ["M6", 80.604, 50.193],
  ["M6", 86.004, 50.193],
  ["M6", 91.404, 50.193],
  ["M6", 96.804, 50.193],
  ["M6", 102.204, 50.193],
  ["M6", 107.604, 50.193],
  ["M6", 113.004, 50.193],
  ["M6", 118.404, 50.193],
  ["M6", 5.004, 44.793],
  ["M6", 10.404, 44.793],
  ["M6", 15.804, 44.793],
  ["M6", 21.204, 44.793],
  ["M6", 26.604, 44.793],
  ["M6", 32.004, 44.793],
  ["M6", 37.404, 44.793],
  ["M6", 42.804, 44.793],
  ["M6", 48.204, 44.793],
  ["M6", 53.604, 44.793],
  ["M6", 59.004, 44.793],
  ["M6", 64.404, 44.793],
  ["M6", 69.804, 44.793],
  ["M6", 75.204, 44.793],
  ["M6", 80.604, 44.793],
  ["M6", 86.004, 44.793],
  ["M6", 91.404, 44.793],
  ["M6", 96.804, 44.793],
  ["M6", 102.204, 44.793],
  ["M6", 107.604, 44.793],
  ["M6", 113.004, 44.793],
  ["M6", 118.404, 44.793],
  ["M6", 5.004, 39.393],
  ["M6", 10.404, 39.393],
  ["M6", 15.804, 39.393],
  ["M6", 21.204, 39.393],
  ["M6", 26.604, 39.393],
  ["M6", 32.004, 39.393],
  ["M6", 37.404, 39.393],
  ["M6", 42.804, 39.393],
  ["M6", 48.204, 39.393],
  ["M6", 53.604, 39.393],
  ["M6", 59.004, 39.393],
  ["M6", 64.404, 39.393],
  ["M6", 69.804, 39.393],
  ["M6", 75.204, 39.393],
  ["M6", 80.604, 39.393],
  ["M6", 86.004, 39.393],
  ["M6", 91.404, 39.393],
  ["M6", 96.804, 39.393],
  ["M6", 102.204, 39.393],
  ["M6", 107.604, 39.393],
  ["M6", 113.004, 39.393],
  ["M6", 118.404, 39.393],
  ["M6", 5.004, 33.993],
  ["M6", 10.404, 33.993],
  ["M6", 15.804, 33.993],
  ["M6", 21.204, 33.993],
  ["M6", 26.604, 33.993],
  ["M6", 32.004, 33.993],
  ["M6", 37.404, 33.993],
  ["M6", 42.804, 33.993],
  ["M6", 48.204, 33.993],
  ["M6", 53.604, 33.993],
  ["M6", 59.004, 33.993],
  ["M6", 64.404, 33.993],
  ["M6", 69.804, 33.993],
  ["M6", 75.204, 33.993],
  ["M6", 80.604, 33.993],
  ["M6", 86.004, 33.993],
  ["M6", 91.404, 33.993],
  ["M6", 96.804, 33.993],
  ["M6", 102.204, 33.993],
  ["M6", 107.604, 33.993],
  ["M6", 113.004, 33.993],
  ["M6", 118.404, 33.993],
  ["M6", 5.004, 28.593],
  ["M6", 10.404, 28.593],
  ["M6", 15.804, 28.593],
  ["M6", 21.204, 28.593],
  ["M6", 26.604, 28.593],
  ["M6", 32.004, 28.593],
  ["M6", 37.404, 28.593],
  ["M6", 42.804, 28.593],
  ["M6", 48.204, 28.593],
  ["M6", 53.604, 28.593],
  ["M6", 59.004, 28.593],
  ["M6", 64.404, 28.593],
  ["M6", 69.804, 28.593],
  ["M6", 75.204, 28.593],
  ["M6", 80.604, 28.593],
  ["M6", 86.004, 28.593],
  ["M6", 91.404, 28.593],
  ["M6", 96.804, 28.593],
  ["M6", 102.204, 28.593],
  ["M6", 107.604, 28.593],
  ["M6", 113.004, 28.593],
  ["M6", 118.404, 28.593],
  ["M6", 5.004, 23.193],
  ["M6", 10.404, 23.193],
  ["M6", 15.804, 23.193],
  ["M6", 21.204, 23.193],
  ["M6", 26.604, 23.193],
  ["M6", 32.004, 23.193],
  ["M6", 37.404, 23.193],
  ["M6", 42.804, 23.193],
  ["M6", 48.204, 23.193],
  ["M6", 53.604, 23.193],
  ["M6", 59.004, 23.193],
  ["M6", 64.404, 23.193],
  ["M6", 69.804, 23.193],
  ["M6", 75.204, 23.193],
  ["M6", 80.604, 23.193],
  ["M6", 86.004, 23.193],
  ["M6", 91.404, 23.193],
  ["M6", 96.804, 23.193],
  ["M6", 102.204, 23.193],
  ["M6", 107.604, 23.193],
  ["M6", 113.004, 23.193],
  ["M6", 118.404, 23.193],
  ["M6", 5.004, 17.793],
  ["M6", 10.404, 17.793],
  ["M6", 15.804, 17.793],
  ["M6", 21.204, 17.793],
  ["M6", 26.604, 17.793],
  ["M6", 32.004, 17.793],
  ["M6", 37.404, 17.793],
  ["M6", 42.804, 17.793],
  ["M6", 48.204, 17.793],
  ["M6", 53.604, 17.793],
  ["M6", 59.004, 17.793],
  ["M6", 64.404, 17.793],
  ["M6", 69.804, 17.793],
  ["M6", 75.204, 17.793],
  ["M6", 80.604, 17.793],
  ["M6", 86.004, 17.793],
  ["M6", 91.404, 17.793],
  ["M6", 96.804, 17.793],
  ["M6", 102.204, 17.793],
  ["M6", 107.604, 17.793],
  ["M6", 113.004, 17.793],
  ["M6", 118.404, 17.793],
  ["M6", 5.004, 12.393],
  ["M6", 10.404, 12.393],
  ["M6", 15.804, 12.393],
  ["M6", 21.204, 12.393],
  ["M6", 26.604, 12.393],
  ["M6", 32.004, 12.393],
  ["M6", 37.404, 12.393],
  ["M6", 42.804, 12.393],
  ["M6", 48.204, 12.393],
  ["M6", 53.604, 12.393],
  ["M6", 59.004, 12.393],
  ["M6", 64.404, 12.393],
  ["M6", 69.804, 12.393],
  ["M6", 75.204, 12.393],
  ["M6", 80.604, 12.393],
  ["M6", 86.004, 12.393],
  ["M6", 91.404, 12.393],
  ["M6", 96.804, 12.393],
  ["M6", 102.204, 12.393],
  ["M6", 107.604, 12.393],
  ["M6", 113.004, 12.393],
  ["M6", 118.404, 12.393],
  ["M6", 5.004, 6.993],
  ["M6", 10.404, 6.993],
  ["M6", 15.804, 6.993],
  ["M6", 21.204, 6.993],
  ["M6", 26.604, 6.993],
  ["M6", 32.004, 6.993],
  ["M6", 37.404, 6.993],
  ["M6", 42.804, 6.993],
  ["M6", 48.204, 6.993],
  ["M6", 53.604, 6.993],
  ["M6", 59.004, 6.993],
  ["M6", 64.404, 6.993],
  ["M6", 69.804, 6.993],
  ["M6", 75.204, 6.993],
  ["M6", 80.604, 6.993],
  ["M6", 86.004, 6.993],
  ["M6", 91.404, 6.993],
  ["M6", 96.804, 6.993],
  ["M6", 102.204, 6.993],
  ["M6", 107.604, 6.993],
  ["M6", 113.004, 6.993],
  ["M6", 118.404, 6.993],
  ["M6", 5.004, 1.593],
  ["M6", 10.404, 1.593],
  ["M6", 15.804, 1.593],
  ["M6", 21.204, 1.593],
  ["M6", 26.604, 1.593],
  ["M6", 32.004, 1.593],
  ["M6", 37.404, 1.593],
  ["M6", 42.804, 1.593],
  ["M6", 48.204, 1.593],
  ["M6", 53.604, 1.593],
  ["M6", 59.004, 1.593],
  ["M6", 64.404, 1.593],
  ["M6", 69.804, 1.593],
  ["M6", 75.204, 1.593],
  ["M6", 80.604, 1.593],
  ["M6", 86.004, 1.593],
  ["M6", 91.404, 1.593],
  ["M6", 96.804, 1.593],
  ["M6", 102.204, 1.593],
  ["M6", 107.604, 1.593],
  ["M6", 113.004, 1.593],
  ["M6", 118.404, 1.593],
]

[[mode]]
name = "func"
sdc = ["constraints/view_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/view_engine_shift.sdc"]

# partition budgets: every engine port is registered inside, so the top gets most of the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_line_width[0]", "cfg_line_width[1]", "cfg_line_width[2]", "cfg_line_width[3]"]
reason = "the line width is a multiple of 16 (WIDTH refuses other values), so the engine registers bits 12:4 alone"

