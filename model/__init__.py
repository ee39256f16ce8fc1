"""Reference model of the flagtail LLL engine."""
