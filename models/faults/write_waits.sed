# ============================================================================
# write_waits.sed  Sector write starts under a lookup read
# ============================================================================
# model: hwb_pipeline.m
# expect: lookup read torn by a write of its sector
s/^\(  FIX_WRITE_WAITS *\): true;/\1: false;/
