# SRAM macros (typical view only)
set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
