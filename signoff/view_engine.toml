include = "signoff/view_engine.limits.toml"
design = "designs/view_engine.json"

[vars]
build = "build"

[files]
synth = "$build/synth/view_engine/netlist.v"
def = "$build/view_engine/final/view_engine.def"
gds = "$build/view_engine/final/view_engine.gds"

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

# The top feeds each supply where its M7 straps (0.544 um at a 10.8 um pitch)
# cross the engine's M6 supply pins; these are the crossings over u_view0,
# as flow/view_engine/finish.tcl writes them for the final layout
[power]
sources.VDD = [
  ["M6", 2.468, 115.377],
  ["M6", 13.268, 115.377],
  ["M6", 24.068, 115.377],
  ["M6", 34.868, 115.377],
  ["M6", 45.668, 115.377],
  ["M6", 56.468, 115.377],
  ["M6", 67.268, 115.377],
  ["M6", 78.068, 115.377],
  ["M6", 88.868, 115.377],
  ["M6", 99.668, 115.377],
  ["M6", 110.468, 115.377],
  ["M6", 2.468, 109.977],
  ["M6", 13.268, 109.977],
  ["M6", 24.068, 109.977],
  ["M6", 34.868, 109.977],
  ["M6", 45.668, 109.977],
  ["M6", 56.468, 109.977],
  ["M6", 67.268, 109.977],
  ["M6", 78.068, 109.977],
  ["M6", 88.868, 109.977],
  ["M6", 99.668, 109.977],
  ["M6", 110.468, 109.977],
  ["M6", 2.468, 104.577],
  ["M6", 13.268, 104.577],
  ["M6", 24.068, 104.577],
  ["M6", 34.868, 104.577],
  ["M6", 45.668, 104.577],
  ["M6", 56.468, 104.577],
  ["M6", 67.268, 104.577],
  ["M6", 78.068, 104.577],
  ["M6", 88.868, 104.577],
  ["M6", 99.668, 104.577],
  ["M6", 110.468, 104.577],
  ["M6", 2.468, 99.177],
  ["M6", 13.268, 99.177],
  ["M6", 24.068, 99.177],
  ["M6", 34.868, 99.177],
  ["M6", 45.668, 99.177],
  ["M6", 56.468, 99.177],
  ["M6", 67.268, 99.177],
  ["M6", 78.068, 99.177],
  ["M6", 88.868, 99.177],
  ["M6", 99.668, 99.177],
  ["M6", 110.468, 99.177],
  ["M6", 2.468, 93.777],
  ["M6", 13.268, 93.777],
  ["M6", 24.068, 93.777],
  ["M6", 34.868, 93.777],
  ["M6", 45.668, 93.777],
  ["M6", 56.468, 93.777],
  ["M6", 67.268, 93.777],
  ["M6", 78.068, 93.777],
  ["M6", 88.868, 93.777],
  ["M6", 99.668, 93.777],
  ["M6", 110.468, 93.777],
  ["M6", 2.468, 88.377],
  ["M6", 13.268, 88.377],
  ["M6", 24.068, 88.377],
  ["M6", 34.868, 88.377],
  ["M6", 45.668, 88.377],
  ["M6", 56.468, 88.377],
  ["M6", 67.268, 88.377],
  ["M6", 78.068, 88.377],
  ["M6", 88.868, 88.377],
  ["M6", 99.668, 88.377],
  ["M6", 110.468, 88.377],
  ["M6", 2.468, 82.977],
  ["M6", 13.268, 82.977],
  ["M6", 24.068, 82.977],
  ["M6", 34.868, 82.977],
  ["M6", 45.668, 82.977],
  ["M6", 56.468, 82.977],
  ["M6", 67.268, 82.977],
  ["M6", 78.068, 82.977],
  ["M6", 88.868, 82.977],
  ["M6", 99.668, 82.977],
  ["M6", 110.468, 82.977],
  ["M6", 2.468, 77.577],
  ["M6", 13.268, 77.577],
  ["M6", 24.068, 77.577],
  ["M6", 34.868, 77.577],
  ["M6", 45.668, 77.577],
  ["M6", 56.468, 77.577],
  ["M6", 67.268, 77.577],
  ["M6", 78.068, 77.577],
  ["M6", 88.868, 77.577],
  ["M6", 99.668, 77.577],
  ["M6", 110.468, 77.577],
  ["M6", 2.468, 72.177],
  ["M6", 13.268, 72.177],
  ["M6", 24.068, 72.177],
  ["M6", 34.868, 72.177],
  ["M6", 45.668, 72.177],
  ["M6", 56.468, 72.177],
  ["M6", 67.268, 72.177],
  ["M6", 78.068, 72.177],
  ["M6", 88.868, 72.177],
  ["M6", 99.668, 72.177],
  ["M6", 110.468, 72.177],
  ["M6", 2.468, 66.777],
  ["M6", 13.268, 66.777],
  ["M6", 24.068, 66.777],
  ["M6", 34.868, 66.777],
  ["M6", 45.668, 66.777],
  ["M6", 56.468, 66.777],
  ["M6", 67.268, 66.777],
  ["M6", 78.068, 66.777],
  ["M6", 88.868, 66.777],
  ["M6", 99.668, 66.777],
  ["M6", 110.468, 66.777],
  ["M6", 2.468, 61.377],
  ["M6", 13.268, 61.377],
  ["M6", 24.068, 61.377],
  ["M6", 34.868, 61.377],
  ["M6", 45.668, 61.377],
  ["M6", 56.468, 61.377],
  ["M6", 67.268, 61.377],
  ["M6", 78.068, 61.377],
  ["M6", 88.868, 61.377],
  ["M6", 99.668, 61.377],
  ["M6", 110.468, 61.377],
  ["M6", 2.468, 55.977],
  ["M6", 13.268, 55.977],
  ["M6", 24.068, 55.977],
  ["M6", 34.868, 55.977],
  ["M6", 45.668, 55.977],
  ["M6", 56.468, 55.977],
  ["M6", 67.268, 55.977],
  ["M6", 78.068, 55.977],
  ["M6", 88.868, 55.977],
  ["M6", 99.668, 55.977],
  ["M6", 110.468, 55.977],
  ["M6", 2.468, 50.577],
  ["M6", 13.268, 50.577],
  ["M6", 24.068, 50.577],
  ["M6", 34.868, 50.577],
  ["M6", 45.668, 50.577],
  ["M6", 56.468, 50.577],
  ["M6", 67.268, 50.577],
  ["M6", 78.068, 50.577],
  ["M6", 88.868, 50.577],
  ["M6", 99.668, 50.577],
  ["M6", 110.468, 50.577],
  ["M6", 2.468, 45.177],
  ["M6", 13.268, 45.177],
  ["M6", 24.068, 45.177],
  ["M6", 34.868, 45.177],
  ["M6", 45.668, 45.177],
  ["M6", 56.468, 45.177],
  ["M6", 67.268, 45.177],
  ["M6", 78.068, 45.177],
  ["M6", 88.868, 45.177],
  ["M6", 99.668, 45.177],
  ["M6", 110.468, 45.177],
  ["M6", 2.468, 39.777],
  ["M6", 13.268, 39.777],
  ["M6", 24.068, 39.777],
  ["M6", 34.868, 39.777],
  ["M6", 45.668, 39.777],
  ["M6", 56.468, 39.777],
  ["M6", 67.268, 39.777],
  ["M6", 78.068, 39.777],
  ["M6", 88.868, 39.777],
  ["M6", 99.668, 39.777],
  ["M6", 110.468, 39.777],
  ["M6", 2.468, 34.377],
  ["M6", 13.268, 34.377],
  ["M6", 24.068, 34.377],
  ["M6", 34.868, 34.377],
  ["M6", 45.668, 34.377],
  ["M6", 56.468, 34.377],
  ["M6", 67.268, 34.377],
  ["M6", 78.068, 34.377],
  ["M6", 88.868, 34.377],
  ["M6", 99.668, 34.377],
  ["M6", 110.468, 34.377],
  ["M6", 2.468, 28.977],
  ["M6", 13.268, 28.977],
  ["M6", 24.068, 28.977],
  ["M6", 34.868, 28.977],
  ["M6", 45.668, 28.977],
  ["M6", 56.468, 28.977],
  ["M6", 67.268, 28.977],
  ["M6", 78.068, 28.977],
  ["M6", 88.868, 28.977],
  ["M6", 99.668, 28.977],
  ["M6", 110.468, 28.977],
  ["M6", 2.468, 23.577],
  ["M6", 13.268, 23.577],
  ["M6", 24.068, 23.577],
  ["M6", 34.868, 23.577],
  ["M6", 45.668, 23.577],
  ["M6", 56.468, 23.577],
  ["M6", 67.268, 23.577],
  ["M6", 78.068, 23.577],
  ["M6", 88.868, 23.577],
  ["M6", 99.668, 23.577],
  ["M6", 110.468, 23.577],
  ["M6", 2.468, 18.177],
  ["M6", 13.268, 18.177],
  ["M6", 24.068, 18.177],
  ["M6", 34.868, 18.177],
  ["M6", 45.668, 18.177],
  ["M6", 56.468, 18.177],
  ["M6", 67.268, 18.177],
  ["M6", 78.068, 18.177],
  ["M6", 88.868, 18.177],
  ["M6", 99.668, 18.177],
  ["M6", 110.468, 18.177],
  ["M6", 2.468, 12.777],
  ["M6", 13.268, 12.777],
  ["M6", 24.068, 12.777],
  ["M6", 34.868, 12.777],
  ["M6", 45.668, 12.777],
  ["M6", 56.468, 12.777],
  ["M6", 67.268, 12.777],
  ["M6", 78.068, 12.777],
  ["M6", 88.868, 12.777],
  ["M6", 99.668, 12.777],
  ["M6", 110.468, 12.777],
  ["M6", 2.468, 7.377],
  ["M6", 13.268, 7.377],
  ["M6", 24.068, 7.377],
  ["M6", 34.868, 7.377],
  ["M6", 45.668, 7.377],
  ["M6", 56.468, 7.377],
  ["M6", 67.268, 7.377],
  ["M6", 78.068, 7.377],
  ["M6", 88.868, 7.377],
  ["M6", 99.668, 7.377],
  ["M6", 110.468, 7.377],
  ["M6", 2.468, 1.977],
  ["M6", 13.268, 1.977],
  ["M6", 24.068, 1.977],
  ["M6", 34.868, 1.977],
  ["M6", 45.668, 1.977],
  ["M6", 56.468, 1.977],
  ["M6", 67.268, 1.977],
  ["M6", 78.068, 1.977],
  ["M6", 88.868, 1.977],
  ["M6", 99.668, 1.977],
  ["M6", 110.468, 1.977]
]
sources.VSS = [
  ["M6", 1.524, 114.993],
  ["M6", 12.324, 114.993],
  ["M6", 23.124, 114.993],
  ["M6", 33.924, 114.993],
  ["M6", 44.724, 114.993],
  ["M6", 55.524, 114.993],
  ["M6", 66.324, 114.993],
  ["M6", 77.124, 114.993],
  ["M6", 87.924, 114.993],
  ["M6", 98.724, 114.993],
  ["M6", 109.524, 114.993],
  ["M6", 120.324, 114.993],
  ["M6", 1.524, 109.593],
  ["M6", 12.324, 109.593],
  ["M6", 23.124, 109.593],
  ["M6", 33.924, 109.593],
  ["M6", 44.724, 109.593],
  ["M6", 55.524, 109.593],
  ["M6", 66.324, 109.593],
  ["M6", 77.124, 109.593],
  ["M6", 87.924, 109.593],
  ["M6", 98.724, 109.593],
  ["M6", 109.524, 109.593],
  ["M6", 120.324, 109.593],
  ["M6", 1.524, 104.193],
  ["M6", 12.324, 104.193],
  ["M6", 23.124, 104.193],
  ["M6", 33.924, 104.193],
  ["M6", 44.724, 104.193],
  ["M6", 55.524, 104.193],
  ["M6", 66.324, 104.193],
  ["M6", 77.124, 104.193],
  ["M6", 87.924, 104.193],
  ["M6", 98.724, 104.193],
  ["M6", 109.524, 104.193],
  ["M6", 120.324, 104.193],
  ["M6", 1.524, 98.793],
  ["M6", 12.324, 98.793],
  ["M6", 23.124, 98.793],
  ["M6", 33.924, 98.793],
  ["M6", 44.724, 98.793],
  ["M6", 55.524, 98.793],
  ["M6", 66.324, 98.793],
  ["M6", 77.124, 98.793],
  ["M6", 87.924, 98.793],
  ["M6", 98.724, 98.793],
  ["M6", 109.524, 98.793],
  ["M6", 120.324, 98.793],
  ["M6", 1.524, 93.393],
  ["M6", 12.324, 93.393],
  ["M6", 23.124, 93.393],
  ["M6", 33.924, 93.393],
  ["M6", 44.724, 93.393],
  ["M6", 55.524, 93.393],
  ["M6", 66.324, 93.393],
  ["M6", 77.124, 93.393],
  ["M6", 87.924, 93.393],
  ["M6", 98.724, 93.393],
  ["M6", 109.524, 93.393],
  ["M6", 120.324, 93.393],
  ["M6", 1.524, 87.993],
  ["M6", 12.324, 87.993],
  ["M6", 23.124, 87.993],
  ["M6", 33.924, 87.993],
  ["M6", 44.724, 87.993],
  ["M6", 55.524, 87.993],
  ["M6", 66.324, 87.993],
  ["M6", 77.124, 87.993],
  ["M6", 87.924, 87.993],
  ["M6", 98.724, 87.993],
  ["M6", 109.524, 87.993],
  ["M6", 120.324, 87.993],
  ["M6", 1.524, 82.593],
  ["M6", 12.324, 82.593],
  ["M6", 23.124, 82.593],
  ["M6", 33.924, 82.593],
  ["M6", 44.724, 82.593],
  ["M6", 55.524, 82.593],
  ["M6", 66.324, 82.593],
  ["M6", 77.124, 82.593],
  ["M6", 87.924, 82.593],
  ["M6", 98.724, 82.593],
  ["M6", 109.524, 82.593],
  ["M6", 120.324, 82.593],
  ["M6", 1.524, 77.193],
  ["M6", 12.324, 77.193],
  ["M6", 23.124, 77.193],
  ["M6", 33.924, 77.193],
  ["M6", 44.724, 77.193],
  ["M6", 55.524, 77.193],
  ["M6", 66.324, 77.193],
  ["M6", 77.124, 77.193],
  ["M6", 87.924, 77.193],
  ["M6", 98.724, 77.193],
  ["M6", 109.524, 77.193],
  ["M6", 120.324, 77.193],
  ["M6", 1.524, 71.793],
  ["M6", 12.324, 71.793],
  ["M6", 23.124, 71.793],
  ["M6", 33.924, 71.793],
  ["M6", 44.724, 71.793],
  ["M6", 55.524, 71.793],
  ["M6", 66.324, 71.793],
  ["M6", 77.124, 71.793],
  ["M6", 87.924, 71.793],
  ["M6", 98.724, 71.793],
  ["M6", 109.524, 71.793],
  ["M6", 120.324, 71.793],
  ["M6", 1.524, 66.393],
  ["M6", 12.324, 66.393],
  ["M6", 23.124, 66.393],
  ["M6", 33.924, 66.393],
  ["M6", 44.724, 66.393],
  ["M6", 55.524, 66.393],
  ["M6", 66.324, 66.393],
  ["M6", 77.124, 66.393],
  ["M6", 87.924, 66.393],
  ["M6", 98.724, 66.393],
  ["M6", 109.524, 66.393],
  ["M6", 120.324, 66.393],
  ["M6", 1.524, 60.993],
  ["M6", 12.324, 60.993],
  ["M6", 23.124, 60.993],
  ["M6", 33.924, 60.993],
  ["M6", 44.724, 60.993],
  ["M6", 55.524, 60.993],
  ["M6", 66.324, 60.993],
  ["M6", 77.124, 60.993],
  ["M6", 87.924, 60.993],
  ["M6", 98.724, 60.993],
  ["M6", 109.524, 60.993],
  ["M6", 120.324, 60.993],
  ["M6", 1.524, 55.593],
  ["M6", 12.324, 55.593],
  ["M6", 23.124, 55.593],
  ["M6", 33.924, 55.593],
  ["M6", 44.724, 55.593],
  ["M6", 55.524, 55.593],
  ["M6", 66.324, 55.593],
  ["M6", 77.124, 55.593],
  ["M6", 87.924, 55.593],
  ["M6", 98.724, 55.593],
  ["M6", 109.524, 55.593],
  ["M6", 120.324, 55.593],
  ["M6", 1.524, 50.193],
  ["M6", 12.324, 50.193],
  ["M6", 23.124, 50.193],
  ["M6", 33.924, 50.193],
  ["M6", 44.724, 50.193],
  ["M6", 55.524, 50.193],
  ["M6", 66.324, 50.193],
  ["M6", 77.124, 50.193],
  ["M6", 87.924, 50.193],
  ["M6", 98.724, 50.193],
  ["M6", 109.524, 50.193],
  ["M6", 120.324, 50.193],
  ["M6", 1.524, 44.793],
  ["M6", 12.324, 44.793],
  ["M6", 23.124, 44.793],
  ["M6", 33.924, 44.793],
  ["M6", 44.724, 44.793],
  ["M6", 55.524, 44.793],
  ["M6", 66.324, 44.793],
  ["M6", 77.124, 44.793],
  ["M6", 87.924, 44.793],
  ["M6", 98.724, 44.793],
  ["M6", 109.524, 44.793],
  ["M6", 120.324, 44.793],
  ["M6", 1.524, 39.393],
  ["M6", 12.324, 39.393],
  ["M6", 23.124, 39.393],
  ["M6", 33.924, 39.393],
  ["M6", 44.724, 39.393],
  ["M6", 55.524, 39.393],
  ["M6", 66.324, 39.393],
  ["M6", 77.124, 39.393],
  ["M6", 87.924, 39.393],
  ["M6", 98.724, 39.393],
  ["M6", 109.524, 39.393],
  ["M6", 120.324, 39.393],
  ["M6", 1.524, 33.993],
  ["M6", 12.324, 33.993],
  ["M6", 23.124, 33.993],
  ["M6", 33.924, 33.993],
  ["M6", 44.724, 33.993],
  ["M6", 55.524, 33.993],
  ["M6", 66.324, 33.993],
  ["M6", 77.124, 33.993],
  ["M6", 87.924, 33.993],
  ["M6", 98.724, 33.993],
  ["M6", 109.524, 33.993],
  ["M6", 120.324, 33.993],
  ["M6", 1.524, 28.593],
  ["M6", 12.324, 28.593],
  ["M6", 23.124, 28.593],
  ["M6", 33.924, 28.593],
  ["M6", 44.724, 28.593],
  ["M6", 55.524, 28.593],
  ["M6", 66.324, 28.593],
  ["M6", 77.124, 28.593],
  ["M6", 87.924, 28.593],
  ["M6", 98.724, 28.593],
  ["M6", 109.524, 28.593],
  ["M6", 120.324, 28.593],
  ["M6", 1.524, 23.193],
  ["M6", 12.324, 23.193],
  ["M6", 23.124, 23.193],
  ["M6", 33.924, 23.193],
  ["M6", 44.724, 23.193],
  ["M6", 55.524, 23.193],
  ["M6", 66.324, 23.193],
  ["M6", 77.124, 23.193],
  ["M6", 87.924, 23.193],
  ["M6", 98.724, 23.193],
  ["M6", 109.524, 23.193],
  ["M6", 120.324, 23.193],
  ["M6", 1.524, 17.793],
  ["M6", 12.324, 17.793],
  ["M6", 23.124, 17.793],
  ["M6", 33.924, 17.793],
  ["M6", 44.724, 17.793],
  ["M6", 55.524, 17.793],
  ["M6", 66.324, 17.793],
  ["M6", 77.124, 17.793],
  ["M6", 87.924, 17.793],
  ["M6", 98.724, 17.793],
  ["M6", 109.524, 17.793],
  ["M6", 120.324, 17.793],
  ["M6", 1.524, 12.393],
  ["M6", 12.324, 12.393],
  ["M6", 23.124, 12.393],
  ["M6", 33.924, 12.393],
  ["M6", 44.724, 12.393],
  ["M6", 55.524, 12.393],
  ["M6", 66.324, 12.393],
  ["M6", 77.124, 12.393],
  ["M6", 87.924, 12.393],
  ["M6", 98.724, 12.393],
  ["M6", 109.524, 12.393],
  ["M6", 120.324, 12.393],
  ["M6", 1.524, 6.993],
  ["M6", 12.324, 6.993],
  ["M6", 23.124, 6.993],
  ["M6", 33.924, 6.993],
  ["M6", 44.724, 6.993],
  ["M6", 55.524, 6.993],
  ["M6", 66.324, 6.993],
  ["M6", 77.124, 6.993],
  ["M6", 87.924, 6.993],
  ["M6", 98.724, 6.993],
  ["M6", 109.524, 6.993],
  ["M6", 120.324, 6.993],
  ["M6", 1.524, 1.593],
  ["M6", 12.324, 1.593],
  ["M6", 23.124, 1.593],
  ["M6", 33.924, 1.593],
  ["M6", 44.724, 1.593],
  ["M6", 55.524, 1.593],
  ["M6", 66.324, 1.593],
  ["M6", 77.124, 1.593],
  ["M6", 87.924, 1.593],
  ["M6", 98.724, 1.593],
  ["M6", 109.524, 1.593],
  ["M6", 120.324, 1.593]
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

