# ============================================================================
# empty_draining.sed  Empty unit freed at packet end while draining
# ============================================================================
# model: hwb_messages.m
# expect: invariant "freed slot holds no live unit" failed
s/^\(  FIX_EMPTY_DRAINING *\): true;/\1: false;/
