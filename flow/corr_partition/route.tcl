# nothing before global routing beyond the common steps
