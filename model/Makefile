BUILD ?= ../build/model
CHECK = ./check.sh $(BUILD)

models = history_order session_replace session_port_loss session_tx_reset
faults = history_frontier_exact history_no_recheck history_overtaken history_no_loss_window history_no_rewind \
         history_drop_skips history_no_drain history_no_fifo_order history_live_newest \
         session_short_level_bypass session_no_range_abort session_early_handoff \
         session_stale_ignored session_strict_replaced

.PHONY: all models faults clean $(models) $(faults)

all: models faults
models: $(models)
faults: $(faults)

# the design as specified, which must pass

history_order:
	$(CHECK) $@ history_order.m pass

session_replace:
	$(CHECK) $@ session_pipeline.m pass REQUESTS=2 PORT_LOSS=0 TX_RESETS=0

session_port_loss:
	$(CHECK) $@ session_pipeline.m pass REQUESTS=1 PORT_LOSS=1 TX_RESETS=0

session_tx_reset:
	$(CHECK) $@ session_pipeline.m pass REQUESTS=1 PORT_LOSS=0 TX_RESETS=1

# one design rule broken in each, which must be caught

history_frontier_exact:
	$(CHECK) $@ history_order.m "not its record's" FRONTIER_EXACT=1

history_no_recheck:
	$(CHECK) $@ history_order.m "not its record's" NO_RECHECK=1

history_overtaken:
	$(CHECK) $@ history_order.m "not its record's" NO_RECHECK=1 SRAM_RESETS=0

history_no_loss_window:
	$(CHECK) $@ history_order.m "not its record's" NO_LOSS_WINDOW=1

history_no_rewind:
	$(CHECK) $@ history_order.m "not its record's" NO_REWIND=1

history_drop_skips:
	$(CHECK) $@ history_order.m "not its record's" DROP_SKIPS=1

history_no_drain:
	$(CHECK) $@ history_order.m "not outstanding" NO_DRAIN=1

history_no_fifo_order:
	$(CHECK) $@ history_order.m "not its record's" NO_FIFO_ORDER=1

history_live_newest:
	$(CHECK) $@ history_order.m "not its record's" LIVE_NEWEST=1

session_short_level_bypass:
	$(CHECK) $@ session_pipeline.m "level taken from a stale source" SHORT_LEVEL_BYPASS=1 REQUESTS=2 PORT_LOSS=0

session_no_range_abort:
	$(CHECK) $@ session_pipeline.m "stale next_seq" NO_RANGE_ABORT=1 REQUESTS=2 PORT_LOSS=0

session_early_handoff:
	$(CHECK) $@ session_pipeline.m \
	  "free slot is free at the port|START for a slot that holds no handed frame|bucket does not hold" \
	  EARLY_HANDOFF=1 REQUESTS=1 PORT_LOSS=0 TX_RESETS=1

session_stale_ignored:
	$(CHECK) $@ session_pipeline.m "replaced frame is handed" STALE_IGNORED=1 REQUESTS=2 PORT_LOSS=0

session_strict_replaced:
	$(CHECK) $@ session_pipeline.m "replaced frame is charged" STRICT_REPLACED=1 REQUESTS=2 PORT_LOSS=0 TX_RESETS=1

clean:
	rm -rf $(BUILD)
