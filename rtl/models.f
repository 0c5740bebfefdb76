rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeregfile_64x64.sv
