# ============================================================================
# empty_draining.sed  Empty unit freed at packet end while draining
# ============================================================================
# model: hwb_messages.m
# expect: drained message for an entry that is not draining
s/^\(  FIX_EMPTY_DRAINING *\): true;/\1: false;/
