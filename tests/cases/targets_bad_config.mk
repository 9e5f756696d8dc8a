# Flow settings that break the slice's routing-layer target, for the targets check's own test
export MAX_ROUTING_LAYER = M7
