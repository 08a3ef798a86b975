# expect: stale translation delivered
# A request that merges onto a marked walk after the sweep keeps the new epoch,
# so completion does not wait for its response.
s/^  MOVE_EPOCH     : true;/  MOVE_EPOCH     : false;/
