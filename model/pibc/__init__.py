# Reference model of pibc
