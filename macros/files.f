macros/fakeram7_64x256.sv
macros/fakeregfile_32x46.sv
macros/fakeregfile_64x64.sv
