# ============================================================================
# drained_miss.sed  Lookups still hit a unit that has drained
# ============================================================================
# model: hwb_pipeline.m
# expect: invariant "freed slot holds no live unit" failed
s/^\(  FIX_DRAINED_MISS *\): true;/\1: false;/
