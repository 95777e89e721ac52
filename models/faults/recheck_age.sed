# ============================================================================
# recheck_age.sed  Accept skips the older-copy check
# ============================================================================
# model: hwb_pipeline.m
# expect: invariant
s/^\(  FIX_RECHECK_AGE *\): true;/\1: false;/
