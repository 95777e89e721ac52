# ============================================================================
# accept_once.sed  Stale choice accepted a second time
# ============================================================================
# model: hwb_pipeline.m
# expect: page accepted twice
s/^\(  FIX_ACCEPT_ONCE *\): true;/\1: false;/
