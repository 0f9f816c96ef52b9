# -----------------------------------------------------------------------------
# tmu_slice.ir.toml : IR feed points, written by scripts/ir_sources.tcl
# -----------------------------------------------------------------------------
[power]
sources.VDD = [
  ["M5", 98.268, 160.860],
  ["M5", 93.948, 160.860],
  ["M5", 89.628, 160.860],
  ["M5", 85.308, 160.860],
  ["M5", 80.988, 160.860],
  ["M5", 76.668, 160.860],
  ["M5", 72.348, 160.860],
  ["M5", 68.028, 160.860],
  ["M5", 63.708, 160.860],
  ["M5", 59.388, 160.860],
  ["M5", 55.068, 160.860],
  ["M5", 50.748, 160.860],
  ["M5", 46.428, 160.860],
  ["M5", 42.108, 160.860],
  ["M5", 37.788, 160.860],
  ["M5", 33.468, 160.860],
  ["M5", 29.148, 160.860],
  ["M5", 24.828, 160.860],
  ["M5", 20.508, 160.860],
  ["M5", 16.188, 160.860],
  ["M5", 11.868, 160.860],
  ["M5", 7.548, 160.860],
  ["M5", 3.228, 160.860],
  ["M5", 98.268, 150.960],
  ["M5", 93.948, 150.960],
  ["M5", 89.628, 150.960],
  ["M5", 85.308, 150.960],
  ["M5", 80.988, 150.960],
  ["M5", 76.668, 150.960],
  ["M5", 72.348, 150.960],
  ["M5", 68.028, 150.960],
  ["M5", 63.708, 150.960],
  ["M5", 59.388, 150.960],
  ["M5", 55.068, 150.960],
  ["M5", 50.748, 150.960],
  ["M5", 46.428, 150.960],
  ["M5", 42.108, 150.960],
  ["M5", 37.788, 150.960],
  ["M5", 33.468, 150.960],
  ["M5", 29.148, 150.960],
  ["M5", 24.828, 150.960],
  ["M5", 20.508, 150.960],
  ["M5", 16.188, 150.960],
  ["M5", 11.868, 150.960],
  ["M5", 7.548, 150.960],
  ["M5", 3.228, 150.960],
  ["M5", 98.268, 141.060],
  ["M5", 93.948, 141.060],
  ["M5", 89.628, 141.060],
  ["M5", 85.308, 141.060],
  ["M5", 80.988, 141.060],
  ["M5", 76.668, 141.060],
  ["M5", 72.348, 141.060],
  ["M5", 68.028, 141.060],
  ["M5", 63.708, 141.060],
  ["M5", 59.388, 141.060],
  ["M5", 55.068, 141.060],
  ["M5", 50.748, 141.060],
  ["M5", 46.428, 141.060],
  ["M5", 42.108, 141.060],
  ["M5", 37.788, 141.060],
  ["M5", 33.468, 141.060],
  ["M5", 29.148, 141.060],
  ["M5", 24.828, 141.060],
  ["M5", 20.508, 141.060],
  ["M5", 16.188, 141.060],
  ["M5", 11.868, 141.060],
  ["M5", 7.548, 141.060],
  ["M5", 3.228, 141.060],
  ["M5", 98.268, 131.160],
  ["M5", 93.948, 131.160],
  ["M5", 89.628, 131.160],
  ["M5", 85.308, 131.160],
  ["M5", 80.988, 131.160],
  ["M5", 76.668, 131.160],
  ["M5", 72.348, 131.160],
  ["M5", 68.028, 131.160],
  ["M5", 63.708, 131.160],
  ["M5", 59.388, 131.160],
  ["M5", 55.068, 131.160],
  ["M5", 50.748, 131.160],
  ["M5", 46.428, 131.160],
  ["M5", 42.108, 131.160],
  ["M5", 37.788, 131.160],
  ["M5", 33.468, 131.160],
  ["M5", 29.148, 131.160],
  ["M5", 24.828, 131.160],
  ["M5", 20.508, 131.160],
  ["M5", 16.188, 131.160],
  ["M5", 11.868, 131.160],
  ["M5", 7.548, 131.160],
  ["M5", 3.228, 131.160],
  ["M5", 98.268, 121.260],
  ["M5", 93.948, 121.260],
  ["M5", 89.628, 121.260],
  ["M5", 85.308, 121.260],
  ["M5", 80.988, 121.260],
  ["M5", 76.668, 121.260],
  ["M5", 72.348, 121.260],
  ["M5", 68.028, 121.260],
  ["M5", 63.708, 121.260],
  ["M5", 59.388, 121.260],
  ["M5", 55.068, 121.260],
  ["M5", 50.748, 121.260],
  ["M5", 46.428, 121.260],
  ["M5", 42.108, 121.260],
  ["M5", 37.788, 121.260],
  ["M5", 33.468, 121.260],
  ["M5", 29.148, 121.260],
  ["M5", 24.828, 121.260],
  ["M5", 20.508, 121.260],
  ["M5", 16.188, 121.260],
  ["M5", 11.868, 121.260],
  ["M5", 7.548, 121.260],
  ["M5", 3.228, 121.260],
  ["M5", 98.268, 111.360],
  ["M5", 93.948, 111.360],
  ["M5", 89.628, 111.360],
  ["M5", 85.308, 111.360],
  ["M5", 80.988, 111.360],
  ["M5", 76.668, 111.360],
  ["M5", 72.348, 111.360],
  ["M5", 68.028, 111.360],
  ["M5", 63.708, 111.360],
  ["M5", 59.388, 111.360],
  ["M5", 55.068, 111.360],
  ["M5", 50.748, 111.360],
  ["M5", 46.428, 111.360],
  ["M5", 42.108, 111.360],
  ["M5", 37.788, 111.360],
  ["M5", 33.468, 111.360],
  ["M5", 29.148, 111.360],
  ["M5", 24.828, 111.360],
  ["M5", 20.508, 111.360],
  ["M5", 16.188, 111.360],
  ["M5", 11.868, 111.360],
  ["M5", 7.548, 111.360],
  ["M5", 3.228, 111.360],
  ["M5", 98.268, 101.460],
  ["M5", 93.948, 101.460],
  ["M5", 89.628, 101.460],
  ["M5", 85.308, 101.460],
  ["M5", 80.988, 101.460],
  ["M5", 76.668, 101.460],
  ["M5", 72.348, 101.460],
  ["M5", 68.028, 101.460],
  ["M5", 63.708, 101.460],
  ["M5", 59.388, 101.460],
  ["M5", 55.068, 101.460],
  ["M5", 50.748, 101.460],
  ["M5", 46.428, 101.460],
  ["M5", 42.108, 101.460],
  ["M5", 37.788, 101.460],
  ["M5", 33.468, 101.460],
  ["M5", 29.148, 101.460],
  ["M5", 24.828, 101.460],
  ["M5", 20.508, 101.460],
  ["M5", 16.188, 101.460],
  ["M5", 11.868, 101.460],
  ["M5", 7.548, 101.460],
  ["M5", 3.228, 101.460],
  ["M5", 98.268, 91.560],
  ["M5", 93.948, 91.560],
  ["M5", 89.628, 91.560],
  ["M5", 85.308, 91.560],
  ["M5", 80.988, 91.560],
  ["M5", 76.668, 91.560],
  ["M5", 72.348, 91.560],
  ["M5", 68.028, 91.560],
  ["M5", 63.708, 91.560],
  ["M5", 59.388, 91.560],
  ["M5", 55.068, 91.560],
  ["M5", 50.748, 91.560],
  ["M5", 46.428, 91.560],
  ["M5", 42.108, 91.560],
  ["M5", 37.788, 91.560],
  ["M5", 33.468, 91.560],
  ["M5", 29.148, 91.560],
  ["M5", 24.828, 91.560],
  ["M5", 20.508, 91.560],
  ["M5", 16.188, 91.560],
  ["M5", 11.868, 91.560],
  ["M5", 7.548, 91.560],
  ["M5", 3.228, 91.560],
  ["M5", 98.268, 81.660],
  ["M5", 93.948, 81.660],
  ["M5", 89.628, 81.660],
  ["M5", 85.308, 81.660],
  ["M5", 80.988, 81.660],
  ["M5", 76.668, 81.660],
  ["M5", 72.348, 81.660],
  ["M5", 68.028, 81.660],
  ["M5", 63.708, 81.660],
  ["M5", 59.388, 81.660],
  ["M5", 55.068, 81.660],
  ["M5", 50.748, 81.660],
  ["M5", 46.428, 81.660],
  ["M5", 42.108, 81.660],
  ["M5", 37.788, 81.660],
  ["M5", 33.468, 81.660],
  ["M5", 29.148, 81.660],
  ["M5", 24.828, 81.660],
  ["M5", 20.508, 81.660],
  ["M5", 16.188, 81.660],
  ["M5", 11.868, 81.660],
  ["M5", 7.548, 81.660],
  ["M5", 3.228, 81.660],
  ["M5", 98.268, 71.760],
  ["M5", 93.948, 71.760],
  ["M5", 89.628, 71.760],
  ["M5", 85.308, 71.760],
  ["M5", 80.988, 71.760],
  ["M5", 76.668, 71.760],
  ["M5", 72.348, 71.760],
  ["M5", 68.028, 71.760],
  ["M5", 63.708, 71.760],
  ["M5", 59.388, 71.760],
  ["M5", 55.068, 71.760],
  ["M5", 50.748, 71.760],
  ["M5", 46.428, 71.760],
  ["M5", 42.108, 71.760],
  ["M5", 37.788, 71.760],
  ["M5", 33.468, 71.760],
  ["M5", 29.148, 71.760],
  ["M5", 24.828, 71.760],
  ["M5", 20.508, 71.760],
  ["M5", 16.188, 71.760],
  ["M5", 11.868, 71.760],
  ["M5", 7.548, 71.760],
  ["M5", 3.228, 71.760],
  ["M5", 98.268, 61.860],
  ["M5", 93.948, 61.860],
  ["M5", 89.628, 61.860],
  ["M5", 85.308, 61.860],
  ["M5", 80.988, 61.860],
  ["M5", 76.668, 61.860],
  ["M5", 72.348, 61.860],
  ["M5", 68.028, 61.860],
  ["M5", 63.708, 61.860],
  ["M5", 59.388, 61.860],
  ["M5", 55.068, 61.860],
  ["M5", 50.748, 61.860],
  ["M5", 46.428, 61.860],
  ["M5", 42.108, 61.860],
  ["M5", 37.788, 61.860],
  ["M5", 33.468, 61.860],
  ["M5", 29.148, 61.860],
  ["M5", 24.828, 61.860],
  ["M5", 20.508, 61.860],
  ["M5", 16.188, 61.860],
  ["M5", 11.868, 61.860],
  ["M5", 7.548, 61.860],
  ["M5", 3.228, 61.860],
  ["M5", 98.268, 51.960],
  ["M5", 93.948, 51.960],
  ["M5", 89.628, 51.960],
  ["M5", 85.308, 51.960],
  ["M5", 80.988, 51.960],
  ["M5", 76.668, 51.960],
  ["M5", 72.348, 51.960],
  ["M5", 68.028, 51.960],
  ["M5", 63.708, 51.960],
  ["M5", 59.388, 51.960],
  ["M5", 55.068, 51.960],
  ["M5", 50.748, 51.960],
  ["M5", 46.428, 51.960],
  ["M5", 42.108, 51.960],
  ["M5", 37.788, 51.960],
  ["M5", 33.468, 51.960],
  ["M5", 29.148, 51.960],
  ["M5", 24.828, 51.960],
  ["M5", 20.508, 51.960],
  ["M5", 16.188, 51.960],
  ["M5", 11.868, 51.960],
  ["M5", 7.548, 51.960],
  ["M5", 3.228, 51.960],
  ["M5", 98.268, 42.060],
  ["M5", 93.948, 42.060],
  ["M5", 89.628, 42.060],
  ["M5", 85.308, 42.060],
  ["M5", 80.988, 42.060],
  ["M5", 76.668, 42.060],
  ["M5", 72.348, 42.060],
  ["M5", 68.028, 42.060],
  ["M5", 63.708, 42.060],
  ["M5", 59.388, 42.060],
  ["M5", 55.068, 42.060],
  ["M5", 50.748, 42.060],
  ["M5", 46.428, 42.060],
  ["M5", 42.108, 42.060],
  ["M5", 37.788, 42.060],
  ["M5", 33.468, 42.060],
  ["M5", 29.148, 42.060],
  ["M5", 24.828, 42.060],
  ["M5", 20.508, 42.060],
  ["M5", 16.188, 42.060],
  ["M5", 11.868, 42.060],
  ["M5", 7.548, 42.060],
  ["M5", 3.228, 42.060],
  ["M5", 98.268, 32.160],
  ["M5", 93.948, 32.160],
  ["M5", 89.628, 32.160],
  ["M5", 85.308, 32.160],
  ["M5", 80.988, 32.160],
  ["M5", 76.668, 32.160],
  ["M5", 72.348, 32.160],
  ["M5", 68.028, 32.160],
  ["M5", 63.708, 32.160],
  ["M5", 59.388, 32.160],
  ["M5", 55.068, 32.160],
  ["M5", 50.748, 32.160],
  ["M5", 46.428, 32.160],
  ["M5", 42.108, 32.160],
  ["M5", 37.788, 32.160],
  ["M5", 33.468, 32.160],
  ["M5", 29.148, 32.160],
  ["M5", 24.828, 32.160],
  ["M5", 20.508, 32.160],
  ["M5", 16.188, 32.160],
  ["M5", 11.868, 32.160],
  ["M5", 7.548, 32.160],
  ["M5", 3.228, 32.160],
  ["M5", 98.268, 22.260],
  ["M5", 93.948, 22.260],
  ["M5", 89.628, 22.260],
  ["M5", 85.308, 22.260],
  ["M5", 80.988, 22.260],
  ["M5", 76.668, 22.260],
  ["M5", 72.348, 22.260],
  ["M5", 68.028, 22.260],
  ["M5", 63.708, 22.260],
  ["M5", 59.388, 22.260],
  ["M5", 55.068, 22.260],
  ["M5", 50.748, 22.260],
  ["M5", 46.428, 22.260],
  ["M5", 42.108, 22.260],
  ["M5", 37.788, 22.260],
  ["M5", 33.468, 22.260],
  ["M5", 29.148, 22.260],
  ["M5", 24.828, 22.260],
  ["M5", 20.508, 22.260],
  ["M5", 16.188, 22.260],
  ["M5", 11.868, 22.260],
  ["M5", 7.548, 22.260],
  ["M5", 3.228, 22.260],
  ["M5", 98.268, 12.360],
  ["M5", 93.948, 12.360],
  ["M5", 89.628, 12.360],
  ["M5", 85.308, 12.360],
  ["M5", 80.988, 12.360],
  ["M5", 76.668, 12.360],
  ["M5", 72.348, 12.360],
  ["M5", 68.028, 12.360],
  ["M5", 63.708, 12.360],
  ["M5", 59.388, 12.360],
  ["M5", 55.068, 12.360],
  ["M5", 50.748, 12.360],
  ["M5", 46.428, 12.360],
  ["M5", 42.108, 12.360],
  ["M5", 37.788, 12.360],
  ["M5", 33.468, 12.360],
  ["M5", 29.148, 12.360],
  ["M5", 24.828, 12.360],
  ["M5", 20.508, 12.360],
  ["M5", 16.188, 12.360],
  ["M5", 11.868, 12.360],
  ["M5", 7.548, 12.360],
  ["M5", 3.228, 12.360],
  ["M5", 98.268, 2.460],
  ["M5", 93.948, 2.460],
  ["M5", 89.628, 2.460],
  ["M5", 85.308, 2.460],
  ["M5", 80.988, 2.460],
  ["M5", 76.668, 2.460],
  ["M5", 72.348, 2.460],
  ["M5", 68.028, 2.460],
  ["M5", 63.708, 2.460],
  ["M5", 59.388, 2.460],
  ["M5", 55.068, 2.460],
  ["M5", 50.748, 2.460],
  ["M5", 46.428, 2.460],
  ["M5", 42.108, 2.460],
  ["M5", 37.788, 2.460],
  ["M5", 33.468, 2.460],
  ["M5", 29.148, 2.460],
  ["M5", 24.828, 2.460],
  ["M5", 20.508, 2.460],
  ["M5", 16.188, 2.460],
  ["M5", 11.868, 2.460],
  ["M5", 7.548, 2.460],
  ["M5", 3.228, 2.460]
]
sources.VSS = [
  ["M5", 96.108, 163.860],
  ["M5", 91.788, 163.860],
  ["M5", 87.468, 163.860],
  ["M5", 83.148, 163.860],
  ["M5", 78.828, 163.860],
  ["M5", 74.508, 163.860],
  ["M5", 70.188, 163.860],
  ["M5", 65.868, 163.860],
  ["M5", 61.548, 163.860],
  ["M5", 57.228, 163.860],
  ["M5", 52.908, 163.860],
  ["M5", 48.588, 163.860],
  ["M5", 44.268, 163.860],
  ["M5", 39.948, 163.860],
  ["M5", 35.628, 163.860],
  ["M5", 31.308, 163.860],
  ["M5", 26.988, 163.860],
  ["M5", 22.668, 163.860],
  ["M5", 18.348, 163.860],
  ["M5", 14.028, 163.860],
  ["M5", 9.708, 163.860],
  ["M5", 5.388, 163.860],
  ["M5", 1.068, 163.860],
  ["M5", 96.108, 153.960],
  ["M5", 91.788, 153.960],
  ["M5", 87.468, 153.960],
  ["M5", 83.148, 153.960],
  ["M5", 78.828, 153.960],
  ["M5", 74.508, 153.960],
  ["M5", 70.188, 153.960],
  ["M5", 65.868, 153.960],
  ["M5", 61.548, 153.960],
  ["M5", 57.228, 153.960],
  ["M5", 52.908, 153.960],
  ["M5", 48.588, 153.960],
  ["M5", 44.268, 153.960],
  ["M5", 39.948, 153.960],
  ["M5", 35.628, 153.960],
  ["M5", 31.308, 153.960],
  ["M5", 26.988, 153.960],
  ["M5", 22.668, 153.960],
  ["M5", 18.348, 153.960],
  ["M5", 14.028, 153.960],
  ["M5", 9.708, 153.960],
  ["M5", 5.388, 153.960],
  ["M5", 1.068, 153.960],
  ["M5", 96.108, 144.060],
  ["M5", 91.788, 144.060],
  ["M5", 87.468, 144.060],
  ["M5", 83.148, 144.060],
  ["M5", 78.828, 144.060],
  ["M5", 74.508, 144.060],
  ["M5", 70.188, 144.060],
  ["M5", 65.868, 144.060],
  ["M5", 61.548, 144.060],
  ["M5", 57.228, 144.060],
  ["M5", 52.908, 144.060],
  ["M5", 48.588, 144.060],
  ["M5", 44.268, 144.060],
  ["M5", 39.948, 144.060],
  ["M5", 35.628, 144.060],
  ["M5", 31.308, 144.060],
  ["M5", 26.988, 144.060],
  ["M5", 22.668, 144.060],
  ["M5", 18.348, 144.060],
  ["M5", 14.028, 144.060],
  ["M5", 9.708, 144.060],
  ["M5", 5.388, 144.060],
  ["M5", 1.068, 144.060],
  ["M5", 96.108, 134.160],
  ["M5", 91.788, 134.160],
  ["M5", 87.468, 134.160],
  ["M5", 83.148, 134.160],
  ["M5", 78.828, 134.160],
  ["M5", 74.508, 134.160],
  ["M5", 70.188, 134.160],
  ["M5", 65.868, 134.160],
  ["M5", 61.548, 134.160],
  ["M5", 57.228, 134.160],
  ["M5", 52.908, 134.160],
  ["M5", 48.588, 134.160],
  ["M5", 44.268, 134.160],
  ["M5", 39.948, 134.160],
  ["M5", 35.628, 134.160],
  ["M5", 31.308, 134.160],
  ["M5", 26.988, 134.160],
  ["M5", 22.668, 134.160],
  ["M5", 18.348, 134.160],
  ["M5", 14.028, 134.160],
  ["M5", 9.708, 134.160],
  ["M5", 5.388, 134.160],
  ["M5", 1.068, 134.160],
  ["M5", 96.108, 124.260],
  ["M5", 91.788, 124.260],
  ["M5", 87.468, 124.260],
  ["M5", 83.148, 124.260],
  ["M5", 78.828, 124.260],
  ["M5", 74.508, 124.260],
  ["M5", 70.188, 124.260],
  ["M5", 65.868, 124.260],
  ["M5", 61.548, 124.260],
  ["M5", 57.228, 124.260],
  ["M5", 52.908, 124.260],
  ["M5", 48.588, 124.260],
  ["M5", 44.268, 124.260],
  ["M5", 39.948, 124.260],
  ["M5", 35.628, 124.260],
  ["M5", 31.308, 124.260],
  ["M5", 26.988, 124.260],
  ["M5", 22.668, 124.260],
  ["M5", 18.348, 124.260],
  ["M5", 14.028, 124.260],
  ["M5", 9.708, 124.260],
  ["M5", 5.388, 124.260],
  ["M5", 1.068, 124.260],
  ["M5", 96.108, 114.360],
  ["M5", 91.788, 114.360],
  ["M5", 87.468, 114.360],
  ["M5", 83.148, 114.360],
  ["M5", 78.828, 114.360],
  ["M5", 74.508, 114.360],
  ["M5", 70.188, 114.360],
  ["M5", 65.868, 114.360],
  ["M5", 61.548, 114.360],
  ["M5", 57.228, 114.360],
  ["M5", 52.908, 114.360],
  ["M5", 48.588, 114.360],
  ["M5", 44.268, 114.360],
  ["M5", 39.948, 114.360],
  ["M5", 35.628, 114.360],
  ["M5", 31.308, 114.360],
  ["M5", 26.988, 114.360],
  ["M5", 22.668, 114.360],
  ["M5", 18.348, 114.360],
  ["M5", 14.028, 114.360],
  ["M5", 9.708, 114.360],
  ["M5", 5.388, 114.360],
  ["M5", 1.068, 114.360],
  ["M5", 96.108, 104.460],
  ["M5", 91.788, 104.460],
  ["M5", 87.468, 104.460],
  ["M5", 83.148, 104.460],
  ["M5", 78.828, 104.460],
  ["M5", 74.508, 104.460],
  ["M5", 70.188, 104.460],
  ["M5", 65.868, 104.460],
  ["M5", 61.548, 104.460],
  ["M5", 57.228, 104.460],
  ["M5", 52.908, 104.460],
  ["M5", 48.588, 104.460],
  ["M5", 44.268, 104.460],
  ["M5", 39.948, 104.460],
  ["M5", 35.628, 104.460],
  ["M5", 31.308, 104.460],
  ["M5", 26.988, 104.460],
  ["M5", 22.668, 104.460],
  ["M5", 18.348, 104.460],
  ["M5", 14.028, 104.460],
  ["M5", 9.708, 104.460],
  ["M5", 5.388, 104.460],
  ["M5", 1.068, 104.460],
  ["M5", 96.108, 94.560],
  ["M5", 91.788, 94.560],
  ["M5", 87.468, 94.560],
  ["M5", 83.148, 94.560],
  ["M5", 78.828, 94.560],
  ["M5", 74.508, 94.560],
  ["M5", 70.188, 94.560],
  ["M5", 65.868, 94.560],
  ["M5", 61.548, 94.560],
  ["M5", 57.228, 94.560],
  ["M5", 52.908, 94.560],
  ["M5", 48.588, 94.560],
  ["M5", 44.268, 94.560],
  ["M5", 39.948, 94.560],
  ["M5", 35.628, 94.560],
  ["M5", 31.308, 94.560],
  ["M5", 26.988, 94.560],
  ["M5", 22.668, 94.560],
  ["M5", 18.348, 94.560],
  ["M5", 14.028, 94.560],
  ["M5", 9.708, 94.560],
  ["M5", 5.388, 94.560],
  ["M5", 1.068, 94.560],
  ["M5", 96.108, 84.660],
  ["M5", 91.788, 84.660],
  ["M5", 87.468, 84.660],
  ["M5", 83.148, 84.660],
  ["M5", 78.828, 84.660],
  ["M5", 74.508, 84.660],
  ["M5", 70.188, 84.660],
  ["M5", 65.868, 84.660],
  ["M5", 61.548, 84.660],
  ["M5", 57.228, 84.660],
  ["M5", 52.908, 84.660],
  ["M5", 48.588, 84.660],
  ["M5", 44.268, 84.660],
  ["M5", 39.948, 84.660],
  ["M5", 35.628, 84.660],
  ["M5", 31.308, 84.660],
  ["M5", 26.988, 84.660],
  ["M5", 22.668, 84.660],
  ["M5", 18.348, 84.660],
  ["M5", 14.028, 84.660],
  ["M5", 9.708, 84.660],
  ["M5", 5.388, 84.660],
  ["M5", 1.068, 84.660],
  ["M5", 96.108, 74.760],
  ["M5", 91.788, 74.760],
  ["M5", 87.468, 74.760],
  ["M5", 83.148, 74.760],
  ["M5", 78.828, 74.760],
  ["M5", 74.508, 74.760],
  ["M5", 70.188, 74.760],
  ["M5", 65.868, 74.760],
  ["M5", 61.548, 74.760],
  ["M5", 57.228, 74.760],
  ["M5", 52.908, 74.760],
  ["M5", 48.588, 74.760],
  ["M5", 44.268, 74.760],
  ["M5", 39.948, 74.760],
  ["M5", 35.628, 74.760],
  ["M5", 31.308, 74.760],
  ["M5", 26.988, 74.760],
  ["M5", 22.668, 74.760],
  ["M5", 18.348, 74.760],
  ["M5", 14.028, 74.760],
  ["M5", 9.708, 74.760],
  ["M5", 5.388, 74.760],
  ["M5", 1.068, 74.760],
  ["M5", 96.108, 64.860],
  ["M5", 91.788, 64.860],
  ["M5", 87.468, 64.860],
  ["M5", 83.148, 64.860],
  ["M5", 78.828, 64.860],
  ["M5", 74.508, 64.860],
  ["M5", 70.188, 64.860],
  ["M5", 65.868, 64.860],
  ["M5", 61.548, 64.860],
  ["M5", 57.228, 64.860],
  ["M5", 52.908, 64.860],
  ["M5", 48.588, 64.860],
  ["M5", 44.268, 64.860],
  ["M5", 39.948, 64.860],
  ["M5", 35.628, 64.860],
  ["M5", 31.308, 64.860],
  ["M5", 26.988, 64.860],
  ["M5", 22.668, 64.860],
  ["M5", 18.348, 64.860],
  ["M5", 14.028, 64.860],
  ["M5", 9.708, 64.860],
  ["M5", 5.388, 64.860],
  ["M5", 1.068, 64.860],
  ["M5", 96.108, 54.960],
  ["M5", 91.788, 54.960],
  ["M5", 87.468, 54.960],
  ["M5", 83.148, 54.960],
  ["M5", 78.828, 54.960],
  ["M5", 74.508, 54.960],
  ["M5", 70.188, 54.960],
  ["M5", 65.868, 54.960],
  ["M5", 61.548, 54.960],
  ["M5", 57.228, 54.960],
  ["M5", 52.908, 54.960],
  ["M5", 48.588, 54.960],
  ["M5", 44.268, 54.960],
  ["M5", 39.948, 54.960],
  ["M5", 35.628, 54.960],
  ["M5", 31.308, 54.960],
  ["M5", 26.988, 54.960],
  ["M5", 22.668, 54.960],
  ["M5", 18.348, 54.960],
  ["M5", 14.028, 54.960],
  ["M5", 9.708, 54.960],
  ["M5", 5.388, 54.960],
  ["M5", 1.068, 54.960],
  ["M5", 96.108, 45.060],
  ["M5", 91.788, 45.060],
  ["M5", 87.468, 45.060],
  ["M5", 83.148, 45.060],
  ["M5", 78.828, 45.060],
  ["M5", 74.508, 45.060],
  ["M5", 70.188, 45.060],
  ["M5", 65.868, 45.060],
  ["M5", 61.548, 45.060],
  ["M5", 57.228, 45.060],
  ["M5", 52.908, 45.060],
  ["M5", 48.588, 45.060],
  ["M5", 44.268, 45.060],
  ["M5", 39.948, 45.060],
  ["M5", 35.628, 45.060],
  ["M5", 31.308, 45.060],
  ["M5", 26.988, 45.060],
  ["M5", 22.668, 45.060],
  ["M5", 18.348, 45.060],
  ["M5", 14.028, 45.060],
  ["M5", 9.708, 45.060],
  ["M5", 5.388, 45.060],
  ["M5", 1.068, 45.060],
  ["M5", 96.108, 35.160],
  ["M5", 91.788, 35.160],
  ["M5", 87.468, 35.160],
  ["M5", 83.148, 35.160],
  ["M5", 78.828, 35.160],
  ["M5", 74.508, 35.160],
  ["M5", 70.188, 35.160],
  ["M5", 65.868, 35.160],
  ["M5", 61.548, 35.160],
  ["M5", 57.228, 35.160],
  ["M5", 52.908, 35.160],
  ["M5", 48.588, 35.160],
  ["M5", 44.268, 35.160],
  ["M5", 39.948, 35.160],
  ["M5", 35.628, 35.160],
  ["M5", 31.308, 35.160],
  ["M5", 26.988, 35.160],
  ["M5", 22.668, 35.160],
  ["M5", 18.348, 35.160],
  ["M5", 14.028, 35.160],
  ["M5", 9.708, 35.160],
  ["M5", 5.388, 35.160],
  ["M5", 1.068, 35.160],
  ["M5", 96.108, 25.260],
  ["M5", 91.788, 25.260],
  ["M5", 87.468, 25.260],
  ["M5", 83.148, 25.260],
  ["M5", 78.828, 25.260],
  ["M5", 74.508, 25.260],
  ["M5", 70.188, 25.260],
  ["M5", 65.868, 25.260],
  ["M5", 61.548, 25.260],
  ["M5", 57.228, 25.260],
  ["M5", 52.908, 25.260],
  ["M5", 48.588, 25.260],
  ["M5", 44.268, 25.260],
  ["M5", 39.948, 25.260],
  ["M5", 35.628, 25.260],
  ["M5", 31.308, 25.260],
  ["M5", 26.988, 25.260],
  ["M5", 22.668, 25.260],
  ["M5", 18.348, 25.260],
  ["M5", 14.028, 25.260],
  ["M5", 9.708, 25.260],
  ["M5", 5.388, 25.260],
  ["M5", 1.068, 25.260],
  ["M5", 96.108, 15.360],
  ["M5", 91.788, 15.360],
  ["M5", 87.468, 15.360],
  ["M5", 83.148, 15.360],
  ["M5", 78.828, 15.360],
  ["M5", 74.508, 15.360],
  ["M5", 70.188, 15.360],
  ["M5", 65.868, 15.360],
  ["M5", 61.548, 15.360],
  ["M5", 57.228, 15.360],
  ["M5", 52.908, 15.360],
  ["M5", 48.588, 15.360],
  ["M5", 44.268, 15.360],
  ["M5", 39.948, 15.360],
  ["M5", 35.628, 15.360],
  ["M5", 31.308, 15.360],
  ["M5", 26.988, 15.360],
  ["M5", 22.668, 15.360],
  ["M5", 18.348, 15.360],
  ["M5", 14.028, 15.360],
  ["M5", 9.708, 15.360],
  ["M5", 5.388, 15.360],
  ["M5", 1.068, 15.360],
  ["M5", 96.108, 5.460],
  ["M5", 91.788, 5.460],
  ["M5", 87.468, 5.460],
  ["M5", 83.148, 5.460],
  ["M5", 78.828, 5.460],
  ["M5", 74.508, 5.460],
  ["M5", 70.188, 5.460],
  ["M5", 65.868, 5.460],
  ["M5", 61.548, 5.460],
  ["M5", 57.228, 5.460],
  ["M5", 52.908, 5.460],
  ["M5", 48.588, 5.460],
  ["M5", 44.268, 5.460],
  ["M5", 39.948, 5.460],
  ["M5", 35.628, 5.460],
  ["M5", 31.308, 5.460],
  ["M5", 26.988, 5.460],
  ["M5", 22.668, 5.460],
  ["M5", 18.348, 5.460],
  ["M5", 14.028, 5.460],
  ["M5", 9.708, 5.460],
  ["M5", 5.388, 5.460],
  ["M5", 1.068, 5.460]
]
