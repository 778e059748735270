# frame buffer 0 turned to R0, so its pins face the south edge and not the frame band
# fails: macros
/u_lane0\.u_macro RM_/ s/ FS + HALO/ N + HALO/
