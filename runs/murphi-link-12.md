# murphi-link-12 : restart of a running resync

Command: `make model-link` with a new rule, "port restarts a running
resync", which sends the port back to its first step from any state after
its FLUSH has gone (waiting for FLUSH_ACK, or acquiring its SYNCs after it),
as a RESYNC or a link reset does in the image, and a third variant that
takes a FLUSH_ACK of any session.

Result: the main configuration passes, 3,595,575 states and 17,325,969
rules in 29 s, liveness proved, and all five cover points hit. The three
variants fail on the property each breaks.

```
cover "stale FLUSH_ACK before a restarted port" hit 3552 times
	No error found.
	3595575 states, 17325969 rules fired in 29s.
anyack: FLUSH_ACK outside a flush
```

## Runs that failed on the way

The first version of the rule allowed a restart at any time. With sessions
modulo 3, three restarts with their FLUSHes still queued wrapped the session
and an old answer carried the awaited number (119 states). With sessions
modulo 8 the same happened after more restarts, because lost messages let
the port restart without end while one answer waited (18,955 states). The
image's session has 8 bits and a restart takes at least one FLUSH round of
the link, so it cannot wrap within the flight of one message. The rule
therefore waits until no FLUSH or FLUSH_ACK of an older session is in
flight, and the sessions stay modulo 3.

The next run failed on "port has not resumed within QMAX frames" (960,225
states), because the resume count started at the last fault and not at the
restart. The rule now starts the count, as the eight-frame bound of the
requirements runs from the last RESYNC.

## Not checked

The rule restarts the port only. A link reset also takes the MAC's link
down, which the model's existing "link reset" start state covers at
configuration but not in the middle of a run.
