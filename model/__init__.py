"""Reference model of Hawkesbury-ERU."""
