# ============================================================================
# hold_bypass.sed  Free ignores a lookup hit in the same cycle
# ============================================================================
# model: hwb_pipeline.m
# expect: lookup reads a slot that it does not hold
s/^\(  FIX_HOLD_BYPASS *\): true;/\1: false;/
