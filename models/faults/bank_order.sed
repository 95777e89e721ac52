# ============================================================================
# bank_order.sed  Lookup and drain commands bypass the write port
# ============================================================================
# model: hwb_messages.m
# expect: merge into a slot that is free or draining
s/^\(  FIX_BANK_IN_ORDER *\): true;/\1: false;/
