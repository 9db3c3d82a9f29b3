d0833ca9cfec3f85296b8138b0fd71287a793e3eeabf866d9d44f6cf2ac56809  pnr/final.def
bff6c94436ca9752397a16ab66f90ed797eacd0543db4991525bae32fbb4518b  gds/feu.gds
